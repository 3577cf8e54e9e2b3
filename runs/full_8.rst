full-8: reference run, SIGNOFF PASS
===================================

``make signoff SIGNOFF_ARGS=--record`` at commit 68136fe in full-6's clean
clone, with its build folder kept (build/ in a folder under /var/cache that
began empty for full-6). make redid only the stages whose inputs' content
had changed:

* synthesis, floorplan and placement ran at 640ba61, the clock tree and the
  routes at 01f286a (run full-6); no input of those stages differs up to
  68136fe;
* the ECO ran at 722438b (run full-7); its inputs are the same at 68136fe;
* the skew stage (new at 7ceb9a0 and a8d89f2), the final stage, the views
  and the sign-off ran here.

A clean checkout at 68136fe builds the same databases, since every stage
runs at a fixed thread count (ORFS at 8, sign-off at 12). That whole
sequence was not run in one go from an empty folder; the three runs together
cover every stage once at inputs equal to 68136fe's.

============================ ========== ===============================
stage                        time       result
============================ ========== ===============================
skew                         4 min      5 flavor swaps, 0 dropped
final, GDS                   5 min      81,782 cells, GDS merged
views                        2 min      read back by make signoff
sign-off and own checks      28 min     SIGNOFF PASS, own checks PASS
============================ ========== ===============================

The skew stage
--------------

From build/flow/reports/asap7/jihlava_nfc/base/5_5_skew.rpt:

.. code-block:: text

   SKEW plan: 12856 register pairs between clk_core and the divided clocks, 2 over 77 ps, 1 divided leaves to hurry
   SKEW plan: clkbuf_leaf_151_clk_h_regs (clk_h) 11.2 ps late, 41.3 ps of room: SLVT on nothing, about 0.0 ps
   SKEW plan: clk_core clkbuf_leaf_split_50 is 11.2 ps early, 15.3 ps of room: L, about 8.2 ps
   SKEW plan: clk_core clkbuf_leaf_19_clk_c_regs is 9.7 ps early, 14.5 ps of room: L, about 8.9 ps
   SKEW hold shift fast: u_scatter_gather.w_previous[71]$_DFFE_PP_/SI from -0.1 to 8.9 ps by u_scatter_gather.w_previous\[127\]$_DFFE_PP_ R
   SKEW hold shift fast: u_axi_master.w_skid_data[3]$_DFFE_PP_/SI from 1.2 to 9.3 ps by u_axi_master.w_skid_data\[93\]$_DFFE_PP_ R
   SKEW hold shift fast: u_axi_master.w_skid_data[11]$_DFFE_PP_/SI from 1.5 to 9.6 ps by u_axi_master.w_skid_data\[61\]$_DFFE_PP_ R
   SKEW check shift fast: worst min slack 3.0 ps after 5 swaps
   SKEW check func fast: worst min slack 3.0 ps after 5 swaps
   SKEW check shift slow: worst min slack 16.3 ps after 5 swaps
   SKEW check func slow: worst max slack 21.4 ps after 5 swaps
   SKEW check func slow: worst min slack 15.9 ps after 5 swaps

Results
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 199 s
   PASS  clocks       16 of 16 items passed, 845 s
   PASS  ir           2 of 2 items passed, 917 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jihlava_nfc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked limits
beside it. In the working checkout, with the recorded figures and the empty
pending list of commit 52179a5, ``signoff run --only lock`` passes.

The project's own checks all pass: the views read back, the scan shift
simulation (16 chains, 11,592 flops, 664 to 772 long), the four-state
simulation, the clock report, the Vt share, the floorplan check and the feed
points. The clock report on the final database with its SPEF, at SS:

.. code-block:: text

   clk_core: 2879 sinks (8 macros), 304 to 349 ps (window 300 to 350), mean 330 ps, skew 45 ps
   clk_h: 5410 sinks (4 macros), 370 to 415 ps (window 360 to 420), mean 385 ps, skew 44 ps
   clk_core and clk_h: worst crossing skew 77 ps (u_host_fifo_to_host.store[0][3]$_DFFE_PP_ to u_axi_master.m_axi_wdata[59]$_DFFE_PP_)
   clk_q: 3324 sinks (0 macros), 364 to 396 ps (window 360 to 420), mean 380 ps, skew 33 ps
   clk_core and clk_q: worst crossing skew 66 ps (gen_channel[0].u_page_buffer.u_job.rd_ptr[0]$_SDFFE_PP0P_ to gen_channel[0].u_cycle_generator.job_valid$_SDFFE_PP0P_)
   PASS

Per class, full-6 to full-8:

================================== ============== ============== ==============
figure                             full-6         full-7         full-8
================================== ============== ============== ==============
setup, worst (ps)                  +16.5          +21.4          +21.4
hold/func/FF (ps)                  +5.0           -0.07 (1)      +3.0
hold/shift/FF (ps)                 +4.4           -0.07 (1)      +3.0
data slew pins over 320 ps, SS     0              0              0
clock pins over 60 ps, TT          1 (74.3 ps)    0 (27.5 ps)    0 (27.5 ps)
clk_core, SS                       305 to 349     304 to 349     304 to 349
clk_h, SS                          371 to 442     370 to 415     370 to 415
clk_q, SS                          363 to 396     364 to 396     364 to 396
skew within clk_core, clk_h, clk_q 44, 71, 33     45, 44, 33     45, 44, 33
crossing skew, clk_h and clk_q     112.3, 66.1    81.2, 66.4     76.9, 66.4
static drop VDD, VSS               1.25, 1.38%    1.25, 1.38%    1.25, 1.38%
power                              87.0 mW        87.0 mW        87.0 mW
die area                           42,136.5 um2   42,136.5 um2   42,136.5 um2
placed cells (sign-off's count)    \-             81,782         81,782
hold buffers in the final netlist  11,795         \-             11,853
SLVT share, final                  6.9%           \-             6.9%
================================== ============== ============== ==============

Worst slack of each clock pair, functional mode (views/reports, from the
hand-off SDCs):

======== ======== ======== ======= ======== =======
launch   capture  SS setup SS hold FF setup FF hold
======== ======== ======== ======= ======== =======
clk_core clk_core 53.3     15.9    289.1    6.4
clk_core clk_h    55.8     139.4   363.3    50.8
clk_core clk_q    50.8     129.3   307.9    57.5
clk_h    clk_core 65.1     156.9   345.8    69.4
clk_h    clk_h    307.4    24.3    536.9    3.0
clk_h    clk_q    820.4    126.5   1252.5   56.3
clk_q    clk_core 21.4     86.0    355.4    14.6
clk_q    clk_h    721.8    159.5   1258.6   59.7
clk_q    clk_q    827.6    16.3    898.3    4.6
======== ======== ======== ======= ======== =======

All slacks are in ps. In shift mode the worst scan_clk hold is 16.3 ps at SS
and 3.0 ps at FF, with the registers behind the clock gates timed.

What is left
------------

* The four clk_h leaves on wire11803, a buffer that the repair after global
  routing put into the clk_h tree net in the pocket between channel 2's and
  channel 3's page buffers, end at up to 415 ps with no delay buffer of
  their own; the crossings they end were closed from the clk_core side.
  Their margin is 5 ps to the window and 3 ps to the crossing limit.
* Hold at FF has 3.0 ps of margin in both modes, the least of any run since
  full-5; it is sign-off's figure and the ECO's and skew stage's own.
* The clock step and the skew stage act on the routed database, so the tree
  script's own estimate still misses the router's detours round the page
  buffers; a tree that foresaw them would need neither.
