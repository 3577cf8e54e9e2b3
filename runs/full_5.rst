full-5: reference run from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with build/ in an
empty folder. Synthesis to detailed routing ran at commit 6cbc432. The ECO
stage then stopped twice in its detailed route, and the run went on from the
ECO stage at commit 6d54426 after two changes to flow/eco.tcl. No input of
the stages before the ECO differs between those commits, so make kept their
databases by their content hashes, and a clean run at 6d54426 builds the
same ones. ORFS ran at 8 threads and the sign-off at 12.

============================ ========== ===============================
stage                        time       result
============================ ========== ===============================
synthesis                    2 min      68,453 cells, 11,613 flops
floorplan                    2 min      68,898 cells with port buffers
placement                    9 min      67,622 cells
clock tree                   24 min     82,409 cells
global route                 14 min     0 overflow, 310 hold buffers
detailed route               56 min     0 violations
ECO                          74 min     135 cells changed, 0 violations
final, GDS, views            19 min     83,644 cells, GDS merged
sign-off and own checks      21 min     SIGNOFF FAIL
============================ ========== ===============================

The ECO's detailed route
------------------------

The first ECO attempt stopped ten minutes into its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_channel\[0\].u_page_buffer.u_job.store\[1\]\[84\]$_DFFE_PP_/SE does not have access point

No change of the ECO touched that flop. Its scan input took no buffer, none
of its nets lost its wires, and no new cell stood within 0.5 um of it. A
second attempt also unrouted every net of the cells beside the 68 changed
cells (585 cells, 864 nets) and stopped on the same pin. The third attempt
removes every wire before the last detailed route and lets the router take the
whole design again along the global route's guides, as on the first route.
Because that route moves slack by a few ps, the functional hold margin of the
ECO went from 2 to 5 ps. The ECO's route now takes about as long as the first
detailed route.

Results
-------

Sign-off gave SIGNOFF FAIL with 24 checks passing. The lock check was not
applicable, since the clean clone had no locked limits beside it.

.. code-block:: text

   FAIL  slack        hold/shift/FF: -0.00931 ns (at least 0), phy0_rx_last to gen_channel[0].u_cycle_generator.rx_port_last$_DFFE_PP_/D; 69 of 24445 endpoints miss, by 0.214 ns in all
   FAIL  clocks       pending/slew/*: nothing fails under the pending row jihlava_nfc:clocks:slew/*: remove the row
   FAIL  goals        die_area_um2/max: 42168 (at most 42137)
   PASS  electrical   13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           drop/VDD 1.2417 %, drop/VSS 1.4246 % (at most 2)
   SIGNOFF FAIL jihlava_nfc (not signed off): 24 passed; failed: slack, clocks, goals

The clocks check itself passed every item (clock slew 27 ps at TT, port
register skew within limits), and failed only on its stale pending row, which
is now removed. The die came out 0.216 um wider than the frozen outline,
because floorplan.py still sized the core from the synthesized area, and the
new synthesis of commit 2336c5c gave a slightly larger area. It now sets the
frozen core.

Shift-mode hold at FF moved from the AXI read data (full-4) to 69 PHY
inputs. Sign-off references their input delays to the mean scan_clk arrival
(215 ps at FF), while their capture registers sit behind the cycle
generators' clock gates at about 262 ps. The ECO's shift repair times none of
these paths, and its own figure for shift hold at FF was +4.7 ps. The likely
cause is that OpenSTA passes no clock through a clock gate whose test enable
is held, so the flow leaves those registers untimed.

The ECO changed 135 cells and routed the design again:

================================ ============ ============
figure (flow, SPEF)              before ECO   after ECO
================================ ============ ============
setup, func SS                   +0.7 ps      +1.9 ps
hold, func FF                    -4.1 ps (1)  +4.7 ps
hold, shift FF                   -4.1 ps (4)  +4.7 ps
slew violations, func SS and FF  2 and 7      0 and 0
================================ ============ ============

Before and after, per class against full-4:

================================== ============== ==============
figure                             full-4         full-5
================================== ============== ==============
rtl check                          fail, 2,615    pass
data slew pins over 320 ps, SS     32             0
clock pins over 60 ps, TT          16             0 (27 ps worst)
setup, worst (ps)                  +28.3          +1.9
hold/func/FF (ps)                  +0.6           +4.7
hold/shift/FF (ps)                 -5.5 (34)      -9.3 (69)
clk_core, SS                       328 to 366     323 to 358
clk_h, SS                          372 to 445     348 to 432
clk_q, SS                          356 to 411     371 to 413
crossing skew, clk_h and clk_q     105.1, 80.2    99.5, 82.9
static drop VDD, VSS               1.24, 1.36%    1.24, 1.42%
power                              84.2 mW        86.5 mW
die area                           42,136.5 um2   42,168.1 um2
final cells                        81,964         83,644
================================== ============== ==============

The clock figures are the project's clock report on the final database with
its SPEF (views/reports/clocks.csv):

.. code-block:: text

   clk_core: 2879 sinks (8 macros), 323 to 358 ps (window 300 to 350), mean 337 ps, skew 35 ps
   clk_h: 5410 sinks (4 macros), 348 to 432 ps (window 360 to 420), mean 384 ps, skew 84 ps
   clk_core and clk_h: worst crossing skew 100 ps (u_host_fifo_to_host.store[3][19]$_DFFE_PP_ to u_axi_master.m_axi_wdata[19]$_DFFE_PP_)
   clk_q: 3324 sinks (0 macros), 371 to 413 ps (window 360 to 420), mean 394 ps, skew 42 ps
   clk_core and clk_q: worst crossing skew 83 ps (u_clock_reset.abort_c$_DFF_P_ to gen_channel[3].u_page_buffer.u_job.store[0][57]$_DFFE_PP_)

The causes of these misses, and a tree that removes most of them at global
route, are in run record cts-7.

Worst slack of each clock pair
------------------------------

From views/reports/timing_MODE_CORNER.csv (scripts/timing_pairs.tcl on the
hand-off SDCs), in ps:

======== ======== ======== ======= ======== =======
launch   capture  SS setup SS hold FF setup FF hold
======== ======== ======== ======= ======== =======
clk_core clk_core 29.6     21.9    305.5    6.9
clk_core clk_h    16.8     149.1   365.6    50.7
clk_core clk_q    70.5     141.6   301.0    52.9
clk_h    clk_core 37.6     167.5   338.7    88.8
clk_h    clk_h    330.0    28.4    569.7    4.7
clk_h    clk_q    728.8    133.7   1235.8   52.2
clk_q    clk_core 1.9      103.5   332.5    19.5
clk_q    clk_h    697.4    155.9   1268.6   64.3
clk_q    clk_q    850.9    24.7    913.6    5.4
scan_clk scan_clk 941.2    28.4    962.3    4.7
======== ======== ======== ======= ======== =======

The scan_clk row is shift mode. These reports do not see the shift-mode hold
miss above, for the reason given there.

Own checks
----------

Run beside the sign-off by ``make signoff``:

* views read back: LEF and both Liberty views have the netlist's 1,336 ports,
  and both SDCs load on the netlist with no message: pass,
* scan shift simulation: 16 chains, 11,592 flops, 664 to 772 long: pass,
* four-state simulation: 37 control outputs, none unknown: pass,
* clock report: fail, as above,
* Vt share: 6.0% SLVT, utilization 53.0% at the floorplan and 56.3% final:
  pass,
* floorplan check on the final database: pass,
* feed points against the routed grid: pass.

Layout
------

doc/layout.png is this run's final database (``make layout-image``).

Not checked
-----------

* The lock check was not applicable in the clean clone, which has no locked
  limits beside it. signoff/jihlava_nfc.limits.toml equals the lock in the
  working checkout (``signoff run --only lock`` passes there).
* The frozen core of floorplan.py and the cts-8 tree have not been routed.
