full-9: one-go rebuild and sign-off of release 1.2, SIGNOFF PASS
================================================================

A fresh clone of commit a748a8e, with build/ a link to a new, empty folder
under /var/cache and the locked limits beside the clone, built every stage
of the flow in one go with ``make final``. Commit a748a8e's flow inputs
(RTL, constraints, flow scripts and settings) equal those of 68136fe, the
flow of run full-8. The clone was then moved on to commit f9d669b, which
changes only the views, the project's checks and documents, and ran ``make
signoff SIGNOFF_ARGS=--record`` there. make kept every flow stage, since no
stage input had changed, and built the views and the sign-off.

============================ ========== ======== ===================================
stage                        commit     time     result
============================ ========== ======== ===================================
synthesis                    a748a8e    2 min    68,441 cells
floorplan                    a748a8e    4 min
placement                    a748a8e    17 min
clock tree                   a748a8e    31 min
global and detailed route    a748a8e    88 min   0 violations
ECO (clock step and repair)  a748a8e    113 min  9 leaves trimmed, 5 flavors
skew                         a748a8e    4 min    5 flavor swaps
final, GDS                   a748a8e    6 min    81,782 cells
views, picture, sign-off     f9d669b    36 min   SIGNOFF PASS, own checks PASS
============================ ========== ======== ===================================

The flow took 4 h 25 min from the empty folder (18:39 to 23:04 by the stage
stamps), with ORFS at 8 threads as always.

Does the flow repeat
--------------------

Yes. Against full-8's databases, which were built in three runs (full-6,
full-7, full-8) at inputs equal to these:

* the ECO report (5_4_eco.rpt) and the skew report (5_5_skew.rpt) are
  identical byte for byte, so the ECO clock step and the skew stage made the
  same choices,
* the final netlist (6_final.v) and the final DEF are identical,
* the SPEF differs only in its date line, and the GDS only in the dates of
  its library and structure records (compared record by record with those
  dates left out),
* of the 94 figures in sign-off's report.json, 93 are equal. The other is
  rtl_simulation_s, the wall time of the RTL simulations (86.1 s in full-8,
  98.4 s here), which depends on the machine's load.

runs/signoff.csv, which ``--record`` writes, came out unchanged, so the
record check of a later run compares against the same 14 figures as before.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  clocks       16 of 16 items passed, 1092 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1368 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jihlava_nfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's eight own checks pass: the views read back, the timing models
against flat timing (new), the scan shift and four-state simulations, the
clock report, the Vt share, the floorplan check and the feed points. The
model check's lines:

.. code-block:: text

   slow: 71 ports reach no register in flat timing (unused inputs, constant outputs)
   slow: 2516 port checks compared, 0 misses
   fast: 71 ports reach no register in flat timing (unused inputs, constant outputs)
   fast: 2516 port checks compared, 0 misses
   PASS

The models' slack differs from flat timing by -1.0 to +0.9 ps at SS and
-0.5 to +0.7 ps at FF. The clock report, which now reads the SPEF ahead of
the SDC, gives clk_core to clk_core hold of 15.9 ps at SS (clk_div_sync into
the divider's sync register, as sign-off) where full-8's gave 1 ps; its
insertion and skew figures are unchanged.

========================== ===========================================
figure                     full-9 (equal to full-8)
========================== ===========================================
setup, worst               +21.4 ps (func, SS)
hold                       +3.0 ps (FF, both modes)
insertion, SS              clk_core 304 to 349, clk_h 370 to 415,
                           clk_q 364 to 396 ps
skew within each clock     45, 44, 33 ps
crossing skew              77 ps (clk_h), 66 ps (clk_q)
static IR drop             1.25% VDD, 1.38% VSS
power at workload          87.0 mW
cells                      68,441 synthesized, 81,782 final
========================== ===========================================

Not run or not checked
----------------------

* The sign-off ran at f9d669b on databases that the same clone built at
  a748a8e. Between the two commits no flow stage's input changed (make's
  content hashes), so the databases are those of f9d669b's flow.
* The GDS was compared by its records, not by a layout XOR.
