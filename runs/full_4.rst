full-4: new grid, SRAM clock drivers, higher clk_core aim
=========================================================

The flow of commit a4d25a2, run from the floorplan on full-1's synthesized
netlist in build/flow_d with the Makefile's ORFS steps: floorplan and
placement at 8 threads, the tree at 8, global routing at 6, detailed routing at
8 (58 min, 32 GB), final and GDS. Then ``signoff run signoff/jihlava_nfc.toml
-D work=build/flow_d -j 10 --record`` whole, in both modes, and the project's
own checks. This is the reference run; runs/signoff.csv holds its figures.

Changes against full-3
----------------------

* Grid: the technology allows at most 2 um on M8 and M9, so M8 carries a 2 um
  strap of each rail every 10.8 um, each over an M6 strap of its rail, and M9
  one every 5.4 um. A bump pad now feeds every M9 strap of its rail under it
  (99 feed points on VDD, 90 on VSS).
* Each SRAM clock pin has a BUFx12 of its own beside its tap.
* Balancing chains for sinks on upper tree buffers stand beside those sinks.
* Root aims of 360 ps for clk_core and 372 ps for the divided clocks in the
  flow's estimate, from the routed offsets of full-1 and full-2.

The tree took 124 hold buffers and global routing 697. Detailed routing ended
with no violation.

Results
-------

Sign-off gave SIGNOFF FAIL with 24 checks passing; rtl, slack, clocks and
electrical failed.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 32 pins over; worst _112101_/A2 0.3388 ns (at most 0.32)
   FAIL  slack        hold/shift/FF: -0.00551 ns, m_axi_rdata[87] to u_axi_master.r_skid_data[87]; 34 endpoints
   FAIL  clocks       slew/func/TT: 177.25 ps (at most 60), u_axi_master.w_skid_data[8]/CLK; 16 of 11610 pins over
   FAIL  rtl          registers: 2615 of 11595; macros: 620 of 1660
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared

================================== ============ ============
figure                             full-3       full-4
================================== ============ ============
setup, worst (ps)                  +15.1        +28.3
hold/func/FF (ps)                  -0.4         +0.6
hold/shift/FF (ps)                 -4.0 (12)    -5.5 (34)
data slew pins over 320 ps at SS   21           32
clock pins over 60 ps at TT        50           16
static drop VDD, VSS               3.12, 3.69%  1.24, 1.36%
power                              \-           84.2 mW
placed cells                       \-           81,952
================================== ============ ============

The project's clock report, routed at SS:

=========== ========== ============ ======
clock       insertion  range        skew
=========== ========== ============ ======
clk_core    345 ps     328 to 364   36 ps
clk_h       385 ps     372 to 445   73 ps
clk_q       377 ps     356 to 411   54 ps
=========== ========== ============ ======

Crossing skew is 105.1 ps between clk_core and clk_h (u_host_fifo_to_host
store to u_axi_master.m_axi_wdata[12]) and 80.2 ps between clk_core and clk_q,
against 80 ps. The late clk_h registers are those of one leaf,
clkbuf_leaf_163_clk_h_regs, whose 21 sinks also carry the 16 slow clock edges.
The SRAM drivers took the other clock-slew misses of full-3 away.

The scan shift simulation (16 chains, 11,599 flops), the four-state
simulation (37 control outputs, none unknown), the floorplan check, the Vt
share (3.3% SLVT, utilization 53.0% to 55.9%) and the feed point check passed.

Causes and next steps
---------------------

* Shift-mode hold moved from the page buffers' data pins to the AXI read-data
  inputs: the scan_clk delay on the divided roots puts the clk_h port
  registers later than the scan_clk mean that the port budgets count from.
* The slow clk_h leaf drives 20 sinks spread over 42 x 23 um between the
  page buffers of channels 2 and 3, from the east end of the group. Smaller
  leaf clusters or a second buffer on that group are the next thing to try.
* The data slew misses are nets that the repair after global routing left
  within its 15% margin on estimated wires.
* The rtl check's unmatched registers come from synthesis (registers constant
  after reset removed, others renamed or re-encoded). Keeping register names
  through synthesis would let the check match them.

Not checked
-----------

* The timing views (``make views``) were not written for this run.
* ``make signoff`` was not run end to end; this run used its stages in a work
  folder of its own.
