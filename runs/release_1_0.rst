Release 1.0
===========

Release 1.0 is commit 6d54426, as built and judged by run full-5. It is not
signed off. The targets that three or more different attempts have missed,
and the misses of full-5, stand in signoff/pending and the README with their
figures, and they are part of this release as open items.

Commands
--------

On a fresh clone with build/ a link to an empty folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record                       # run full-5
   signoff run signoff/jihlava_nfc.toml --release -j 8 --out build/signoff/release
   make views                                               # nothing left to build

Synthesis to detailed routing ran at commit 6cbc432, and the ECO stage and
everything after it at 6d54426. No input of the stages before the ECO differs
between the two commits (their content hashes matched, so make kept those
databases). runs/full_5.rst tells why the ECO stage changed.

Verdicts
--------

=================================== ================================================
run                                 verdict
=================================== ================================================
``make signoff`` (sign-off run)     SIGNOFF FAIL: slack, clocks and goals fail
``signoff run --release``           SIGNOFF FAIL: slack, clocks and goals fail
project's own checks                clock report FAIL, the other six pass
=================================== ================================================

The release run passed 25 checks, one more than full-5's sign-off run: its
record check compared the 16 recorded figures with full-5's and found them
equal. The clocks check failed only on the pending row that nothing failed
under, which is now removed from signoff/pending.

.. code-block:: text

   FAIL  slack        hold/shift/FF: -0.00931 ns (at least 0), phy0_rx_last to gen_channel[0].u_cycle_generator.rx_port_last$_DFFE_PP_/D; 69 of 24445 endpoints miss, by 0.214 ns in all
   FAIL  clocks       pending/slew/*: nothing fails under the pending row jihlava_nfc:clocks:slew/*: remove the row
   FAIL  goals        die_area_um2/max: 42168 (at most 42137)
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL jihlava_nfc (not signed off): 25 passed; failed: slack, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures
-------

================================== =========================================
figure                             full-5
================================== =========================================
setup, worst                       +1.9 ps (func, SS)
hold, functional                   +4.7 ps (FF)
hold, shift                        -9.3 ps (FF), 69 PHY inputs, open
clock slew, TT                     27 ps worst (limit 60)
insertion, SS                      clk_core 323 to 358, clk_h 348 to 432,
                                   clk_q 371 to 413 ps, open
crossing skew, SS                  99.5 ps (clk_h), 82.9 ps (clk_q), open
static IR drop                     1.24% VDD, 1.42% VSS
power at workload                  86.5 mW
die area                           42,168 um2 against 42,136 to 42,137, open
cells                              83,644 final, 12 macros
coverage                           98.8% lines, 98.1% branches
mutants                            93.3%, 95.0% in control logic
throughput                         7,174 MB/s (workload)
================================== =========================================

Views
-----

``make views`` wrote these into build/flow/views of the release run. They are
not committed, and ``make views`` builds them again from the committed files.
The first 16 hex digits of each SHA-256 identify this build.

==================================== ================ =================================
file                                 SHA-256          contents
==================================== ================ =================================
jihlava_nfc.gds                      7b6baba1b8ee1571 layout
jihlava_nfc.lef                      1ecbb446deca8600 abstract
jihlava_nfc_slow.lib                 79d6e313bca36ba0 timing model, SS
jihlava_nfc_fast.lib                 b59d50de146116e6 timing model, FF
jihlava_nfc.v                        d0079354fbe69859 final netlist
jihlava_nfc.spef                     13ae0ea42d6c858a extracted parasitics
jihlava_nfc_func.sdc                 e3ded9015bd9ba05 functional mode constraints
jihlava_nfc_shift.sdc                520dfddd6b83f677 shift mode constraints
reports/clocks.csv                   03f5d3053bf87cd2 insertion and skew per clock
reports/pins.csv                     74a0d977dba17e8a pin table
reports/timing_func_slow.csv         c7761878326c07e9 worst slack per clock pair
reports/timing_func_fast.csv         0bd03b7753fd757a worst slack per clock pair
reports/timing_shift_slow.csv        50dfa8d169d995ec worst slack per clock pair
reports/timing_shift_fast.csv        67433908fec03f52 worst slack per clock pair
==================================== ================ =================================

The Jihlava-NFC integration notes give the figures of these views and say
which file serves what.

Not run
-------

* The lock check was not applicable in the clone, which has no locked limits
  beside it. The limits file equals the lock in the working checkout.
* The frozen core of flow/floorplan.py and the clock tree of run cts-8, both
  committed after 6d54426, are not part of this release and have not been
  routed.
