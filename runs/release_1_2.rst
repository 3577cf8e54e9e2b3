Release 1.2
===========

Release 1.2 is commit f9d669b, as built by run full-9 and judged by
``signoff run --release``. It is signed off: the sign-off run and the
release run give SIGNOFF PASS, and all eight of the project's own checks
pass. Against release 1.1 it changes the hand-off views, the project's
checks and documents, and not the design: the flow's databases are equal to
release 1.1's.

What changed
------------

* Timing models for every port. A max and a min model at SS and at FF, each
  signal port's setup, hold and clock-to-output arcs taken from flat timing
  against the clk_core pin (scripts/model_arcs.tcl), and the chip-level
  constraints of a model instance (jihlava_nfc_instance.sdc), which give the
  divided-clock ports their multicycles and take the chip's derates off the
  instance. Release 1.1's models had arcs only for the clk_core ports.
* A new own check, scripts/check_models.py, run by ``make signoff``: each
  port's setup and hold slack from the models in a chip-level session must
  equal flat timing within 2 ps at SS and at FF.
* The clock report reads the SPEF ahead of the SDC, so that its port
  reference registers are those of sign-off, and both timing reports name
  the check type, startpoint and endpoint of each pair's worst path.
* The plan's specified size is the measured size by unit, and its hold
  buffer table is made again for the final netlist.

Commands
--------

In a fresh clone of a748a8e with build/ a link to a new, empty folder under
/var/cache and the locked limits beside the clone (runs/full_9.rst tells
which stages ran at which commit):

.. code-block:: text

   make final                                               # run full-9, at a748a8e, every stage
   git pull                                                 # to f9d669b
   make signoff SIGNOFF_ARGS=--record                       # run full-9, at f9d669b
   make views                                               # nothing left to build
   signoff run signoff/jihlava_nfc.toml --release -j 12 --out build/signoff/release

Verdicts
--------

=================================== ================================================
run                                 verdict
=================================== ================================================
``make signoff`` (sign-off run)     SIGNOFF PASS, 28 checks
``signoff run --release``           SIGNOFF PASS, 29 checks
project's own checks                all eight pass
=================================== ================================================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1419 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jihlava_nfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's record check compared its figures with runs/signoff.csv
of commit f9d669b, which full-9 wrote again unchanged, and found the 16
items equal. Frozen, antenna, rebuilt, levels and faults have nothing to
judge: the configuration freezes nothing, the kit has no antenna rules, no
view is rebuilt, no macro is a hardened block, and no fault run is listed.

Figures
-------

Every figure of sign-off's report equals release 1.1's (run full-8) but the
wall time of the RTL simulations, and runs/signoff.csv is unchanged. The
models' port slack differs from flat timing by -1.0 to +0.9 ps at SS and
-0.5 to +0.7 ps at FF.

================================== =========================================
figure                             full-9, equal to full-8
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

``make views`` wrote these into build/flow/views of full-9. They are not
committed, and ``make views`` builds them again from the committed files.
The first 16 hex digits of each SHA-256 identify this build; the last
column compares them with release 1.1's.

==================================== ================ ====================================
file                                 SHA-256          against release 1.1
==================================== ================ ====================================
jihlava_nfc.gds                      2d2426fad3f69fc0 equal but for the records' dates
jihlava_nfc.lef                      8608a420935f237d equal
jihlava_nfc_slow.lib                 488254fb2a2e5b0b new arcs for every port
jihlava_nfc_slow_min.lib             a7c1e042745578c5 new
jihlava_nfc_fast.lib                 320feb86229171e0 new arcs for every port
jihlava_nfc_fast_min.lib             fa1f4bfa076bf384 new
jihlava_nfc.v                        accb8056029ba510 equal
jihlava_nfc.spef                     07ecc4eced9240d9 equal but for its date line
jihlava_nfc_func.sdc                 e8a2b8964989f13b equal
jihlava_nfc_shift.sdc                517f66f4f567e8d8 equal
jihlava_nfc_instance.sdc             aebcbbf94089afba new
reports/clocks.csv                   8d7aa1ccc64fce6f equal
reports/pins.csv                     1158f08f695e947e equal
reports/timing_func_slow.csv         227b7f40b97cffa0 equal figures, a check type column
reports/timing_func_fast.csv         22ded69da31b4982 equal figures, a check type column
reports/timing_shift_slow.csv        94cd22478fa13259 equal figures, a check type column
reports/timing_shift_fast.csv        7af5f7604b0cc0d2 equal figures, a check type column
==================================== ================ ====================================

The Jihlava-NFC integration notes give the figures of these views and the
rules for a chip-level timer that reads the models.

Open
----

* write_timing_model can't give the models' arcs (signoff/pending, a
  'tool:' row): it writes none for the ports on clk_h and clk_q and leaves
  the SDC's derates out. scripts/model_arcs.tcl stands in.
* The hand-off SDC keeps the reference registers picked at SS, so at FF its
  port paths differ from sign-off's by up to 4.0 ps in seven clock pairs
  (the integration notes, section Interface timing).
* The models were checked in OpenSTA only; no other timer has read them.
