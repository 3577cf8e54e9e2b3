full-11: the reset repairs and every crossing pair, to global route
===================================================================

A clean clone of commit 40f88b9 (the reset and record repairs of the RTL and
their tests), with the crossing pair query of flow/crossing_pairs.tcl and its
use in flow/cts.tcl copied in before the tree stage, ran ``make cts`` and
``make route`` from an empty build folder. The ECO and skew stages' use of the
same pairs was not written yet when the run started, and the run was stopped
in detailed route when the session ended. It decides nothing about sign-off;
it shows the flow's first stages on the repaired RTL.

============================ ======== ======== ========================================
stage                        start    time     result
============================ ======== ======== ========================================
synthesis                    16:09    4 min
floorplan                    16:13    5 min
placement                    16:18    21 min   69,290 cells, 53.4% (full-9 67,693)
clock tree and scan reorder  16:39    26 min   6,172 crossing registers
repair, four sessions        17:05    10 min   2,724 cells added
global route (SS alone)      17:15    15 min   no overflow (21.4% used), 6 hold buffers
detailed route               17:30    \-       stopped
============================ ======== ======== ========================================

Two other runs shared the machine (a rebuild of release 1.2's flow and the
mutant checks), so the stage times are longer than full-10's.

Tree stage
----------

The tree script's crossing set, taken from every register pair that a timed
path joins, holds 6,172 registers. The repair sessions (4_2_repair.rpt):

::

  REPAIR func slow: before -45.8 ps setup, -47.4 ps hold
  REPAIR func slow: 528 cells added, after 14.4 ps setup, 5.2 ps hold
  REPAIR func fast: before 212.3 ps setup, -26.9 ps hold
  REPAIR func fast: 1926 cells added, after 212.3 ps setup, 5.0 ps hold
  REPAIR shift fast: before 645.8 ps setup, -3.2 ps hold
  REPAIR shift fast: 270 cells added, after 645.8 ps setup, 5.1 ps hold
  REPAIR func slow: before 14.4 ps setup, 6.7 ps hold
  REPAIR func slow: 0 cells added, after 14.4 ps setup, 6.7 ps hold

Against full-10 (592, 2,018, 9 and 0 cells) the shift session at FF started
at -3.2 ps where full-10's started at +2.5 ps, and added 270 cells. The scan
reorder gave 1,647 to 421 hops into a later flop (full-10 1,566 to 400).

The shift misses were traced on 4_2_repair_func_fast.odb, in the shift
session's own set-up (FF, shift SDC). Of the 264 endpoints under the 5 ps
margin, 263 are D pins of scan flops fed straight from input ports: 199 from
the PHY receive ports into the cycle generators (clk_q, worst -3.2 ps) and 64
from the AXI R and B ports and ahb_haddr (clk_h, worst +0.1 ps). The last one
is a scan hop in chain 13 at +5.0 ps. ASAP7's scan flop checks hold on D
whatever SE is, so these paths are timed in shift mode too. In functional
mode OpenSTA credits 8.4 ps (clk_q) and 8.7 ps (clk_h) of common clock path
over the divider and the clock mux. In shift mode, clocked from scan_clk,
the credit is 0.00 ps, so every such endpoint that the functional session
left below about 13 ps falls under the margin. Of the 270 cells, 269 are
BUFx2 on those port paths and one is on the scan hop. Every chain stays on
one clock tree, and shift slack equals functional slack on all 11,767 scan
inputs but that one hop, so the reorder and the tree's crossing set are not
the cause. Release 1.2's tree (ref-12) loses the same credit, but its shift
reference pin sat 11.6 ps (clk_q) and 13.1 ps (clk_h) later than its
functional one, which covered the loss; why the reference pins moved was not
traced.

Global route
------------

The clock report at global route (parasitics from the global routes, every
register pair, scripts/clock_report.py of the working tree at 17:35):

=============================== =================== =================================
figure at SS (global routes)    full-10             full-11
=============================== =================== =================================
clk_core latest sink            369 ps              384 ps
clk_h latest sink               439 ps              444 ps
clk_q sinks                     \-                  398 to 429 ps
crossing skew, clk_h            86 ps (worst paths) 89 ps, 96 of 31,521 pairs over 80
crossing skew, clk_q            68 ps (worst paths) 77 ps, 0 of 18,248 pairs over 80
=============================== =================== =================================

Full-10's crossing figures come from each endpoint's worst path only, so they
are not comparable one to one.

The worst clk_h pair starts at u_clock_reset.abort_c, the clk_core abort
register, which reaches the AXI master's W registers through the host FIFO's
clear, and ends at u_axi_master.m_axi_wdata[58]. At FF no pair is over 80 ps
(55 ps for clk_h, 57 ps for clk_q). The flow's own figures after the global
route repair at SS are +6.9 ps of setup and +7.5 ps of hold. At FF, timed in
the clock report with global-route parasitics, hold is -15.0 ps at descriptor
cache 3's write data (full-10: -30.0 ps at the same stage), left to the ECO's
fast session on extracted wires. As in full-9 and full-10, the clk_core and
clk_h leaves above their windows at this stage are left to the ECO's clock
step.

What was not run
----------------

Detailed route, the ECO, the skew and final stages, the views and sign-off.
