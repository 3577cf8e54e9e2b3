cts-10: hold repair on the timing that sign-off uses
====================================================

Run full-9 ended with 11,853 hold buffers, 10,827 of them from the clock tree
stage's repair. These trials find why, and judge the fix on full-9's own
placement (the synthesis, floorplan and placement databases of full-9, copied
into an empty build folder) at the tree stage and at global route. Sessions
ran in the ORFS environment at 4 or 8 threads.

The repair's own view
---------------------

The tree stage repaired in the same OpenROAD session that built the tree,
with both corners loaded. On full-9's 4_1_cts.odb, with the placement
estimate and the flow's clock wire setting (M5), the mean sink latency of
each clock depends on which corners the session loads:

=========== ============ ============ ============ ============
clock       SS, both     SS, alone    FF, both     FF, alone
=========== ============ ============ ============ ============
clk_core    342.9        342.9        216.9        216.9
clk_h       375.0        395.2        272.6        249.3
clk_q       374.2        394.9        271.0        247.2
=========== ============ ============ ============ ============

With both corners loaded, OpenSTA gives each divided clock one latency up to
its clock mux at both corners: the fast corner's early arrival and the slow
corner's late one (clk_h's mux output reads 55.9 ps early and 111.2 ps late at
FF, against 55.9 and 64.5 ps with the fast corner alone). The mean of early
and late therefore reads 23 ps late at FF and 20 ps early at SS. Hold at FF
takes the capture clock's late arrival, so every hold path into clk_h or
clk_q, from clk_core or from the other divided clock, read about 47 ps short
(wait_adl[5] of a cycle generator: -43 ps with both corners, +6.7 ps with the
fast corner alone). Sign-off times one corner at a time.

* Both corners loaded, as the flow did: worst hold at FF -16.5 ps after the
  repair (the flow's log says -16.27 ps).
* The fast corner alone: +3.7 ps on the same database.
* The fast corner alone with the platform's clock wire RC (no M5 setting):
  -31.8 ps, the figure of the earlier trace that did not reproduce the
  repair. That trace had loaded one corner and left the clock wires at the
  platform's 51 ohm/um.

Clock reconvergence pessimism removal was on in every session (same_pin).

Endpoints that the repair saw
-----------------------------

With the 10,827 buffers of the tree stage removed again (remove_buffers on
every ``hold*`` instance of 4_1_cts.odb), endpoints under 10 ps of hold at
FF, by launch and capture clock:

============================== ============== ================ ===============
path                           both corners   fast alone       fast alone,
                               (flow's view)                   enable held
============================== ============== ================ ===============
clk_core to clk_q, data        636            274              274
clk_core to clk_h, data        418            290              290
clk_h to clk_q, data           427            5                5
other flop to flop, data       10             8                8
SRAM inputs                    433            416              416
input ports to flop data       569            578              578
scan inputs (SI)               2,730          2,726            2,726
scan_en port to SE pins        28             20               0
all                            5,251          4,317            4,297
============================== ============== ================ ===============

The repair itself reported 5,242 endpoints before its first move. The flow
read the functional constraints with the scan enable free, so paths from the
scan_en port into SE pins were repaired against the functional clocks, which
neither sign-off mode times (both hold scan_en constant).

Repaired at FF alone, from the same stripped database and in the functional
mode only, the repair took 3,827 buffers at a 5 ps margin and 6,210 at
10 ps. Of the 6,210, 3,280 lead to scan inputs (scripts/hold_chains.py).

Margin
------

scripts/endpoint_slack.tcl timed full-9's routed database (5_3_fillcell)
twice at each corner, once on the placement estimate and once on its
extracted SPEF, and scripts/hold_estimate.py compared the two:

::

  fast: 24697 endpoints in both files, 9323 estimated under 20 ps
    all: extracted minus estimate at 1% -10.2, 2% -8.3, 5% -4.9, 10% -2.1, 50% -0.1 ps
    under 20 ps: extracted minus estimate at 1% -6.6, 2% -4.4, 5% -2.2, 10% -1.2, 50% -0.1 ps
  slow: 13976 endpoints in both files, 4 estimated under 20 ps

A 5 ps margin covers 98% of the endpoints that are near the margin at FF.
The rest are repaired on extracted wires by the ECO's fast session.

Trials
------

* cts-10a, the flow of commit 253754e without the scan reorder: the tree
  stage builds the tree only, then flow/repair.tcl runs four sessions of one
  corner each (functional at SS with setup, functional at FF, shift at FF,
  functional at SS again). Global routing ran with the slow corner alone.
* cts-10b: the same tree, scan chains reordered by flow/scan/reorder.tcl,
  then the same four sessions (global route not run).

=================================== ========== ========== ==========
figure                              full-9     cts-10a    cts-10b
=================================== ========== ========== ==========
hold buffers, SS session            \-         773        583
hold buffers, FF functional         \-         3,074      2,018
hold buffers, FF shift              \-         14         9
hold buffers after the tree stage   10,827     3,861      2,610
hold buffers after global route     11,517     3,864      \-
setup at SS after repair, ps        +4.8       +7.9       +7.1
hold at FF after repair, ps         -16.3      +4.6       +4.9
=================================== ========== ========== ==========

Setup and hold here are the repair sessions' own figures on the placement
estimate (full-9's with both corners loaded). Global routing at SS repaired
21 setup endpoints and added 3 hold buffers, with no overflow (739,690 um of
wire).

The reorder keeps each chain's flops and domain. Hops into a flop clocked
more than 1 ps later fell from 1,566 to 400, and the links grew from 28.3 to
44.6 mm (half perimeters). Both changes went into run full-10.

Left for the ECO
----------------

At global route, timed at FF alone with parasitics from the global routes,
cts-10a had 161 endpoints below zero: 143 SRAM data inputs (worst -46.8 ps,
descriptor cache 3), 11 scan inputs and 7 flop data inputs. The SRAM clock
pins hang on long tap wires that the placement estimate reads early. The
ECO repairs them at FF on extracted wires.
