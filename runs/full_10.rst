full-10: one-corner hold repair and scan reorder
================================================

A clean clone of commit 253754e ran ``make final`` from the tree stage on,
with build/ a link to a folder under /var/cache that held full-9's synthesis,
floorplan and placement databases. Those stages' inputs are equal to
full-9's except for comments (flow/config.mk) and the shared check procs
(flow/hooks/checks.tcl), so their databases were kept by hand: the stamps were
written again and the stages were not run.

============================ ======== ======== ========================================
stage                        start    time     result
============================ ======== ======== ========================================
clock tree and scan reorder  02:31    22 min   tree as full-9's, 1,566 to 400 late hops
repair, four sessions        02:53    4 min    2,610 hold buffers
global route (SS alone)      02:57    8 min    no overflow, 1 hold buffer
detailed route               03:05    78 min   0 violations
ECO, first attempt           04:24    28 min   clock step stopped with DRT-1231
ECO, at commit c322d63       05:07    98 min   750 hold buffers, 0 route violations
skew                         06:45    5 min    no swap needed
final, GDS                   06:50    5 min    3,361 hold buffers
views, picture, sign-off     06:55    38 min   SIGNOFF FAIL (electrical, record)
============================ ======== ======== ========================================

The shift step's route of the whole design took 86 minutes, with a CI run
sharing the machine.

Tree stage
----------

The tree came out as full-9's (same insertion at every step of the tree
script's log). The scan reorder kept every chain's flops:

::

  scan reorder: 16 chains, links 28318 to 44560 um, hops into a later flop 1566 to 400

The repair sessions (4_2_repair.rpt):

::

  REPAIR func slow: before -46.7 ps setup, -66.3 ps hold
  REPAIR func slow: 592 cells added, after 7.1 ps setup, 4.9 ps hold
  REPAIR func fast: before 221.5 ps setup, -26.9 ps hold
  REPAIR func fast: 2018 cells added, after 221.5 ps setup, 4.9 ps hold
  REPAIR shift fast: before 672.2 ps setup, 2.5 ps hold
  REPAIR shift fast: 9 cells added, after 672.2 ps setup, 5.1 ps hold
  REPAIR func slow: 0 cells added, after 7.1 ps setup, 8.3 ps hold

The first session's 592 cells are 583 hold buffers and 9 setup buffers and
resizes. scripts/hold_chains.py counts 2,611 hold buffers on the global-routed
database, against 11,517 in full-9 at the same stage and 3,864 in cts-10a
(the same flow without the reorder):

======================================= ======= =======
the hold buffer leads to                cts-10a full-10
======================================= ======= =======
logic only                              1,813   1,858
flop data inputs only                   336     332
scan inputs only                        1,394   230
scan inputs and logic                   123     8
macro inputs only                       111     102
macro inputs and logic                  87      81
all                                     3,864   2,611
======================================= ======= =======

Global route
------------

The slow corner alone repaired 20 setup endpoints and added one hold buffer.
No layer overflowed (21.6% of the resources used, against 21.3% without the
reorder). The clock report at global route (parasitics from the global
routes) fails on the same items as full-9's database at that stage, which the
ECO's clock step and the skew stage closed in full-9:

=============================== ============ ============
figure at SS (global routes)    full-9       full-10
=============================== ============ ============
clk_core latest sink            368 ps       369 ps
clk_h latest sink               461 ps       439 ps
crossing to clk_h               110 ps       86 ps
crossing to clk_q               \-           68 ps
=============================== ============ ============

At FF, timed alone with global-route parasitics, 86 endpoints were below
zero (75 SRAM inputs, worst -30.0 ps at descriptor cache 3's write data), left
for the ECO's fast session on extracted wires.

Routed, before the ECO
----------------------

::

  ECO 5_3_fillcell.odb func fast min: worst -18.8 ps at u_descriptor_engine.g_channel[3].u_cache.u_sram.u_macro/wd_in[210], 155 endpoints below zero
  ECO 5_3_fillcell.odb func slow max: worst 2.3 ps at u_sector_framer.u_host_job.store[0][0]$_DFFE_PP_/D, 0 endpoints below zero
  ECO 5_3_fillcell.odb func slow min: worst 1.6 ps at gen_channel[3].u_page_buffer.u_job.store[1][97]$_DFFE_PP_/SI, 0 endpoints below zero
  ECO 5_3_fillcell.odb shift fast min: worst -18.8 ps at u_descriptor_engine.g_channel[3].u_cache.u_sram.u_macro/wd_in[210], 254 endpoints below zero

Full-9 had 12.6 ps of setup at SS at the same endpoint before its ECO, and
its clock step then made five clk_core leaves later by their flavor, which
took setup to +21.4 ps. Full-10's clock step changed no clk_core leaf, so its
setup would have stayed near +2 ps, under release 1.2's +21.4 ps. The ECO's
slow session now repairs setup on the extracted wires to 25 ps (commit
7ed9c8d).

The clock step
--------------

The step trimmed 11 clk_h leaves (404 to 419 ps routed, against 404 to 442 ps
in full-9) and changed nothing else. Its detailed route of the 11 nets
stopped after 15 minutes:

::

  [ERROR DRT-1231] Pin u_host_fifo_to_host.store\[2\]\[32\]$_DFFE_PP_/SE does not have access point

Pin access had completed for all 78,358 instances with no pin left without
an access point, so the stop comes from the route's own rip-up of a net that
no change touched, as the shift step's did in run full-5. The clock step
routed its few nets only so that the repair steps could read them extracted.
It no longer routes (commit c322d63): the repair steps read the extraction
from before the step, which lacks only the short nets that the step joins or
adds, and the shift step routes the whole design once, as before. A second
route of the whole design in the clock step would have cost about 75
minutes.

The ECO was then run again in the same clone, from its start, with commit
c322d63's eco.tcl and Makefile (the slow session repairing setup to 25 ps,
and the clock step without a route). The stages before it were kept, since
their inputs are unchanged apart from comments.

The ECO at commit c322d63
-------------------------

::

  ECO func: 6 new or resized cells            (SS: 2 VT swaps for setup, 2 hold buffers, 2 slew buffers)
  ECO func: 359 new or resized cells          (FF: 359 hold buffers on 246 endpoints)
  ECO shift: 389 new or resized cells
  ECO 5_4_eco.odb func fast min: worst 3.2 ps at u_descriptor_engine.g_channel[1].held_uncorr[6]$_DFFE_PP_/D, 0 endpoints below zero
  ECO 5_4_eco.odb func slow max: worst 21.6 ps at gen_channel[3].u_page_buffer.state[2]$_SDFFE_PP0P_/D, 0 endpoints below zero
  ECO 5_4_eco.odb func slow min: worst 17.4 ps at u_descriptor_engine.g_channel[3].program_error_tag[6]$_DFFE_PP_/SI, 0 endpoints below zero
  ECO 5_4_eco.odb shift fast min: worst 4.8 ps at gen_channel[1].u_cycle_generator.rx_port_data[40]$_DFFE_PP_/D, 0 endpoints below zero
  SKEW plan: 12856 register pairs between clk_core and the divided clocks, 0 over 77 ps, 0 divided leaves to hurry

The slow session found 23 endpoints under 25 ps of setup and took them to
27.3 ps with two VT swaps; the route of the whole design and the hold
buffers then left 21.6 ps. The repair sessions read the extraction from
before the clock step, which warns on the 11 nets that the step removed.

Hold buffers in the final database, by the stage that added them
(scripts/hold_chains.py with ``--stage``): 2,610 at the tree, 1 at global
route, 361 in the ECO's functional sessions and 389 in its shift session,
3,361 in all against full-9's 11,853.

======================================= ======= =======
the hold buffer leads to                full-9  full-10
======================================= ======= =======
logic only                              6,176   2,454
scan inputs only                        3,054   312
flop data inputs only                   1,516   348
scan inputs and logic                   782     11
macro inputs only                       204     135
macro inputs and logic                  112     101
scan enable inputs                      9       0
all                                     11,853  3,361
======================================= ======= =======

Sign-off
--------

``make signoff`` in the clone gives SIGNOFF FAIL with 27 checks passing:

::

  FAIL  electrical   11 of 13 items passed, 239 s
          fail slew/func/SS: 1 pins over; worst u_descriptor_engine.g_channel[3].u_cache.row[0]$_DFFE_PP_/SE 0.3352 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_descriptor_engine.g_channel[3].u_cache.row[0]$_DFFE_PP_/SE 0.3352 ns (at most 0.32)
  FAIL  record       15 of 16 items passed, 0 s
          fail cell_area_um2: 10100, recorded as 10724 (within 214)
  SIGNOFF FAIL jihlava_nfc (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

All eight own checks pass (the model check with 2,516 port checks a corner
and 0 misses, the clock report, the scan shift simulation over the
reordered chains). The slew miss was on the routed database before the ECO
already, and the ECO's repair_design passed it over, because the scan
enable's net is a constant in both modes and OpenSTA gives it no slew.
Commit ac89e18 frees the enable for that repair; on this database it then
finds 5 slew violations where it found 4. The record check compares with
release 1.2's recorded figures, and the cell area is the change that this
work is for; a reference run records the new figures with ``--record``.

================================ ============== ==============
figure (sign-off)                full-9         full-10
================================ ============== ==============
hold buffers                     11,853         3,361
placed cells                     81,782         73,260
cell area, um2                   10,724.2       10,100.4
power, mW                        86.97          86.87
leakage, mW                      2.46           2.45
setup at SS, ps                  +21.4          +21.6
hold at FF, functional, ps       +3.0           +3.2
hold at FF, shift, ps            +3.0           +4.8
hold at SS, ps                   +15.9          +17.4
clock slew at TT, ps             27.5           42.2
IR drop                          1.38%          1.37%
wire length, um                  611,121        619,156
================================ ============== ==============

Power falls by only 0.1 mW, since the macros take 68.8 mW and the hold
buffers switch little; the cell area fell by 624 um2. The clock
report (SS, extracted) gives clk_core 306 to 349 ps, clk_h 373 to 405 ps,
clk_q 363 to 394 ps, and crossing skews of 76 ps (clk_h) and 64 ps (clk_q),
against full-9's 76.9 and 66.4 ps. The clock slew rose from 27.5 to 42.2 ps,
within its 60 ps limit; its pin was not traced.

