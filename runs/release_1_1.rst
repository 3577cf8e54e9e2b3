Release 1.1
===========

Release 1.1 is commit 52179a5, as built by run full-8 (whose flow is that of
commit 68136fe; the commits in between change only run records, the
recorded figures, the pending list and the plan) and judged by
``signoff run --release``. It is signed off: both the sign-off run and the
release run give SIGNOFF PASS, and every one of the project's own checks
passes.

Commands
--------

In full-6's clean clone, with build/ a link to a folder under /var/cache
that began empty for full-6 (runs/full_8.rst tells which stages ran at
which commit):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record                       # run full-8, at 68136fe
   make views                                               # at 52179a5: nothing left to build
   signoff run signoff/jihlava_nfc.toml --release -j 12 --out build/signoff/release

Verdicts
--------

=================================== ================================================
run                                 verdict
=================================== ================================================
``make signoff`` (sign-off run)     SIGNOFF PASS, 27 checks
``signoff run --release``           SIGNOFF PASS, 28 checks
project's own checks                all seven pass
=================================== ================================================

.. code-block:: text

   PASS  slack        42 of 42 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 891 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jihlava_nfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run's record check compared its figures with runs/signoff.csv
of commit 52179a5, which full-8 wrote, and found the 16 items equal. Lock,
frozen, antenna, rebuilt, levels and faults have nothing to judge here: the
clone has no locked limits beside it (``signoff run --only lock`` passes in
the working checkout), the configuration freezes nothing, the kit has no
antenna rules, no view is rebuilt, no macro is a hardened block, and no
fault run is listed.

Figures
-------

================================== =========================================
figure                             full-8
================================== =========================================
setup, worst                       +21.4 ps (func, SS)
hold                               +3.0 ps (FF, both modes)
clock slew, TT                     27.5 ps worst (limit 60)
insertion, SS                      clk_core 304 to 349, clk_h 370 to 415,
                                   clk_q 364 to 396 ps
skew within each clock, SS         45, 44, 33 ps
crossing skew, SS                  76.9 ps (clk_h), 66.4 ps (clk_q)
static IR drop                     1.25% VDD, 1.38% VSS
power at workload                  87.0 mW
die area                           42,136.5 um2 (frozen outline)
cells                              68,441 synthesized, 81,782 final, 12 macros
coverage                           98.8% lines, 98.1% branches
mutants                            93.3%, 95.0% in control logic
throughput                         7,174 MB/s (workload), 7,891 MB/s (worst start)
================================== =========================================

Views
-----

``make views`` wrote these into build/flow/views of full-8. They are not
committed, and ``make views`` builds them again from the committed files.
The first 16 hex digits of each SHA-256 identify this build.

==================================== ================ =================================
file                                 SHA-256          contents
==================================== ================ =================================
jihlava_nfc.gds                      8f94388c4bff7df3 layout
jihlava_nfc.lef                      8608a420935f237d abstract
jihlava_nfc_slow.lib                 64df47030e22ff1b timing model, SS
jihlava_nfc_fast.lib                 d0cbf705afb64da0 timing model, FF
jihlava_nfc.v                        accb8056029ba510 final netlist
jihlava_nfc.spef                     5f1af067d6717f0c extracted parasitics
jihlava_nfc_func.sdc                 e8a2b8964989f13b functional mode constraints
jihlava_nfc_shift.sdc                517f66f4f567e8d8 shift mode constraints
reports/clocks.csv                   8d7aa1ccc64fce6f insertion and skew per clock
reports/pins.csv                     1158f08f695e947e pin table
reports/timing_func_slow.csv         053738be5e9c580d worst slack per clock pair
reports/timing_func_fast.csv         5d95a9a12c0478f1 worst slack per clock pair
reports/timing_shift_slow.csv        075efb1dd2bbce27 worst slack per clock pair
reports/timing_shift_fast.csv        20ad7fe2edea73e4 worst slack per clock pair
==================================== ================ =================================

The Jihlava-NFC integration notes give the figures of these views and say
which file serves what.

Not run
-------

* The whole flow was not run in one go from an empty build folder at one
  commit: synthesis to routing ran at full-6's commits, the ECO at full-7's
  and the rest at full-8's, each at inputs whose content equals 68136fe's.
* The Liberty models give arcs only for the ports timed by clk_core, as in
  release 1.0 (the integration notes, section Views).
