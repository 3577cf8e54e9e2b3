full-1: first pass to GDS and the whole sign-off run
=====================================================

Flow at commit 494b5d9 (hold margin 10 ps, later-stage settings split from the
synthesis inputs), ``make final`` from synthesis in build/flow, 8 threads. Then
at commit 9a4604e (the same RTL, the testbench with the fetch-error cases)
``signoff run signoff/jihlava_nfc.toml -j 6`` whole, in both modes, and the
project's own checks (clock report, scan shift, four-state, Vt share, floorplan
check, feed points). Synthesis to GDS took 1 h 48 min, of which detailed
routing took 50 min (31 GB). The tree of this run is cts-3.

What changed against cts-2
--------------------------

The flow's hold margin came down from 20 to 10 ps, on top of the 10 ps of hold
uncertainty in the constraints. At 20 ps nearly every scan input took a buffer,
because a scan flop's clock-to-output at FF is about 25 ps.

========================== ============ ============
figure                     cts-2        full-1
========================== ============ ============
hold endpoints at the tree 13,905       5,728
hold buffers, tree stage   20,342       150 (+4.4% area)
hold buffers, global route 3,989        1,225
placed cells, final        88,436 (CTS) 82,625
========================== ============ ============

Results
-------

Detailed routing ended with no violation after 50 min, and the GDS merged.
Sign-off gave SIGNOFF FAIL with 22 checks passing. The misses:

.. code-block:: text

   FAIL  structure    33 constant outputs and 38 unread inputs not listed
   FAIL  electrical   slew/func/SS: 39 pins over; worst _094921_/B 0.3424 ns (at most 0.32)
                      port_buffers: clk_core meets logic with no buffer
   FAIL  slack        hold/shift/FF: -0.013351 ns, u_fill.store[1][42] to the page buffer's wd_in[42]; 179 endpoints
   FAIL  clocks       tree/func: clk_core drives 2 registers with no tree between
                      slew/func/TT: 115.49 ps (at most 60); 60 of 11610 pins over
   FAIL  ir           drop/VDD: 3.2717 %, drop/VSS: 3.6083 % (at most 2), at the page buffers
   FAIL  rtl          registers: 2745 of 11577 registers' next states differ; macros: 620 of 1660 inputs
   FAIL  record       no runs/signoff.csv yet

Setup is met in every mode and corner (worst +24.9 ps, func SS), and hold in
functional mode (worst +1.0 ps at FF). The 721 outputs are proved equal to the
RTL, gatesim passes from three random starts and all ones, and drc, lvs,
routing, crossings, equivalence with the synthesized netlist, power (84.1 mW,
68.8 mW of it in the macros) and the port-register skew pass.

The project's clock report (SPEF, SS):

=========== ========== ============ ======
clock       insertion  range        skew
=========== ========== ============ ======
clk_core    326 ps     288 to 354   65 ps
clk_h       364 ps     335 to 407   72 ps
clk_q       378 ps     314 to 415   101 ps
=========== ========== ============ ======

Crossing skew was 82 ps between clk_core and clk_h and 98 ps between clk_core
and clk_q. The scan shift simulation passed on the final netlist (16 chains,
11,599 flops, 664 to 772 long), as did the four-state simulation (37 control
outputs, none unknown). SLVT is 3.2% of the logic cells, and utilization went
from 53.0% to 56.0%.

Causes found
------------

* Clock-pin slew: the SRAM clock pins hung straight on leaf buffers, whose
  flops then saw 80 to 104 ps edges at TT; one flop sat on an upper tree
  buffer 115 ps away in slew.
* Shift-mode hold: scan_clk reaches the divided clocks' muxes without the
  divider flop, so in shift mode clk_q's tree runs about 50 ps earlier
  against clk_core's than in functional mode. The flow repairs hold in
  functional mode only.
* clk_q skew: channel 3's gated clk_q tree came out 60 ps ahead of the
  ungated clk_q leaves in the north.
* IR drop: the mean drop was already 1.6% with 1.6 um M8 and M9 straps at
  16.2 um, and the page buffers (6.9 mW each with the requirements' 4 mW)
  added 6 mV. An OpenROAD analysis of this database with the run's instance
  power and wider straps gave 1.9% with 4 um on both layers and 1.7% with 4 um
  on M8 and 6 um on M9, but the technology allows at most 2 um on M8 and M9.
* The rtl check: the registers it cannot match are mostly renamed or merged
  by synthesis (188 exist only in the final netlist under generated names),
  and one register group (halt_code) differs. The cause is not settled.

Not checked
-----------

* The record check needs a committed runs/signoff.csv.
* The shift-mode case of the clock report prints no slack, since its clocks
  are not the functional ones.
