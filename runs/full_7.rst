full-7: the ECO's clock step on full-6's routed database
========================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 722438b in full-6's clean
clone, with its build folder kept. Only the ECO's inputs differ from 01f286a
(flow/eco.tcl, the new flow/eco_clock.tcl and the ECO recipe in the
Makefile), so make kept synthesis to detailed route by their content hashes
and ran the ECO, the final stage, the views and the sign-off. ORFS ran at 8
threads and the sign-off at 12.

============================ ========== ===============================
stage                        time       result
============================ ========== ===============================
ECO, before figures          5 min      as full-6's routed database
ECO, clock step              33 min     9 leaves trimmed, 5 flavors, 1 pin buffered, 0 violations
ECO, repair and route        64 min     336 hold buffers, 0 violations
final, GDS                   5 min      GDS merged
views, sign-off, own checks  30 min     SIGNOFF FAIL
============================ ========== ===============================

What changed against full-6
---------------------------

The tree script balances the leaves on the placement estimate, which draws
each wire straight. The router took two clk_h wires round channel 2's and
channel 3's page buffers, so full-6's clock report put 23 sinks at 432 to
442 ps and one clock pin's edge at 74.3 ps at TT. The ECO now starts with a
clock step at SS in functional mode on the routed database and its extracted
wires (flow/eco_clock.tcl; the plan's section Crossing aims gives the
rules). Its choices, from 5_4_eco.rpt:

.. code-block:: text

   ECO clock: 12856 register pairs between clk_core and the divided clocks, 11 divided leaves on pairs over 77 ps
   ECO clock: clkbuf_leaf_split_108 (clk_h, 2 sinks, 441.2 to 442.5 ps) loses clkleaf_clk_h_0_123_0, about 47.2 ps
   ECO clock: 9 leaves trimmed, 9 delay buffers removed
   ECO clock: late leaf left: clkbuf_leaf_150_clk_h_regs (clk_h, latest 414.1 ps, 13.4 ps short of the aim, 0 delay buffers of its own left)
   ECO clock: clk_core leaf clkbuf_leaf_31_clk_c_regs (latest 330.7 ps, 13.4 ps early on a crossing, 16.3 ps of room) takes flavor R, about 10.8 ps
   ECO clock: 5 clk_core leaves changed flavor, 0 padded, for crossings
   ECO clock: u_axi_master.m_axi_wdata[34]$_DFFE_PP_/CLK (clk_h, 77.0 ps edge at SS) gets clkbuf_leaf_eco_1_clk_h

The four clk_h leaves left late (clkbuf_leaf_150, 151, split_113 and
split_114) hang straight on a repair buffer of the tree net, wire11803, and
have no delay buffer of their own; the clk_core leaves at the other ends of
their crossings took LVT or RVT instead.

Results
-------

Sign-off gave SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

   FAIL  slack        hold/func/FF: -6.7e-05 ns (at least 0), u_scatter_gather.w_previous[127]$_DFFE_PP_/QN to u_scatter_gather.w_previous[71]$_DFFE_PP_/SI; 1 of 24450 endpoints miss
   FAIL  slack        hold/shift/FF: -6.7e-05 ns (at least 0), the same path; 1 of 24445 endpoints miss
   FAIL  clocks       pending/slew/*: nothing fails under the pending row jihlava_nfc:clocks:slew/*: remove the row
   SIGNOFF FAIL jihlava_nfc (not signed off): 25 passed; failed: slack, clocks

The clock slew row is removed: the worst clock pin is 27.5 ps at TT. The
hold miss is on a scan input fed straight from the output of
w_previous[127], whose leaf (clkbuf_leaf_169) the clock step made 39 ps
earlier for a crossing. The repair after the clock step left it over its
5 ps margin, and the ECO's last route of the whole design took it to
-0.07 ps; the ECO's own report read -0.1 ps there as well. The skew stage
that follows the ECO from commit 7ceb9a0 on repairs such paths by flavor
(run full-8).

The project's clock report on the final database with its SPEF, at SS:

.. code-block:: text

   clk_core: 2879 sinks (8 macros), 304 to 349 ps (window 300 to 350), mean 330 ps, skew 45 ps
   clk_h: 5410 sinks (4 macros), 370 to 415 ps (window 360 to 420), mean 385 ps, skew 44 ps
   clk_core and clk_h: worst crossing skew 81 ps (u_host_fifo_to_host.store[3][32]$_DFFE_PP_ to u_axi_master.w_skid_data[104]$_DFFE_PP_)
   clk_q: 3324 sinks (0 macros), 364 to 396 ps (window 360 to 420), mean 380 ps, skew 33 ps
   clk_core and clk_q: worst crossing skew 66 ps (gen_channel[0].u_page_buffer.u_job.rd_ptr[0]$_SDFFE_PP0P_ to gen_channel[0].u_cycle_generator.job_valid$_SDFFE_PP0P_)
   MISS: func slow: crossing skew 81 ps between clk_core and clk_h
   MISS: func fast: hold slack -0 ps from clk_h to clk_h

All three clocks are inside their windows. The crossing to clk_h missed by
1 ps: the nets that the clock step routed again, and the ECO's last route,
moved leaves that the step had not touched by up to 9 ps (after the clock
step, u_axi_master.m_axi_wdata[51] went from 405 to 414 ps).

================================== ============== ==============
figure                             full-6         full-7
================================== ============== ==============
setup, worst (ps)                  +16.5          +21.4
hold/func/FF (ps)                  +5.0           -0.07 (1)
hold/shift/FF (ps)                 +4.4           -0.07 (1)
clock pins over 60 ps, TT          1 (74.3 ps)    0 (27.5 ps)
clk_core, SS                       305 to 349     304 to 349
clk_h, SS                          371 to 442     370 to 415
clk_q, SS                          363 to 396     364 to 396
skew within clk_core, clk_h, clk_q 44, 71, 33     45, 44, 33
crossing skew, clk_h and clk_q     112.3, 66.1    81.2, 66
static drop VDD, VSS               1.25, 1.38%    1.25, 1.38%
power                              87.0 mW        87.0 mW
placed cells (sign-off's count)    \-             81,782
================================== ============== ==============

Setup, hold, slew, drop and power are sign-off's; the clock figures are the
project's clock report (views/reports/clocks.csv).
