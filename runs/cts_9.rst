cts-9: the pocket east of channel 3's page buffer
=================================================

Two trial trees on full-6's placement (commit 01f286a, ``make cts`` on
full-6's databases, then the ORFS global route step alone, 4 threads), each
judged by the project's clock report on the global-routed database
(``scripts/clock_report.py`` without ``--spef``, parasitics from the global
routes). Neither was routed, and neither change was kept: the tree script at
HEAD is full-6's.

Cause
-----

Full-6's clock report at global route put 22 clk_h sinks at 455 to 461 ps
(window 360 to 420), and they set its worst crossing skew, 110 ps from
u_host_fifo_to_host into u_axi_master.m_axi_wdata[29]. They are
m_axi_wdata, w_skid_data and channel 3's operation queue flops on two split
leaves (clkbuf_leaf_split_108 among them) in the pocket east of channel 3's
first page buffer. The tree script had left those leaves on
clkbuf_5_16_0_clk_h_regs, 57 um west, because no tree buffer within 60 um
was clear of the macros. The straight leg between them runs through the
2.16 um gap between the page buffers' tops (94.92 um) and the descriptor
caches' bottoms (97.08 um), which the script counted as clear. At global
route that wire and the first delay buffer took 84 ps (clkleaf_clk_h_0_123_0,
a BUFx4 with 0.6 fF of load).

The pocket and the channel between caches 2 and 3 above it are open only to
the south, between channel 3's two page buffers (233.26 to 244.06 um), and
through the 2.16 um gaps.

Attempts
--------

* cts-9a: every gap under 5 um between two macros counts as a macro for the
  leaf test (6 gaps), and a leaf that finds no clear tree buffer gets a relay
  BUFx12 at the nearest point that both ends reach by clear L-shaped routes.
  Five leaves moved to clkbuf_5_20_0_clk_h_regs south of the page buffers,
  two were relayed (153 and 174 um of route) and three stayed, with no clear
  point found (their centers likely lie inside a macro or gap box; not
  traced).
* cts-9b: cts-9a, and each SRAM tap ranks taps with a clear route to the pin
  ahead of the others and puts its driver at a relay point where the route
  is blocked. Caches 0 and 3 got drivers at (45.2, 52.2) and (237.2, 52.2) um,
  169 to 204 um of route from their taps.

Results
-------

SS, ps, global-route parasitics (earliest to latest sink, SRAM pins
included):

=============================== =============== =============== ===============
figure                          full-6          cts-9a          cts-9b
=============================== =============== =============== ===============
clk_core                        334 to 368      334 to 368      334 to 370
clk_h                           398 to 461      399 to 445      399 to 447
clk_q                           396 to 419      396 to 420      396 to 420
crossing to clk_h               110             74              95
crossing to clk_q               69              68              70
latest clk_h flop               461             428             447
descriptor cache 3 pin          417             445             413
hold buffers at global route    690             772             663
=============================== =============== =============== ===============

cts-9a removed the late pocket flops (461 to 428 ps) and cut the crossing to
clk_h from 110 to 74 ps, but descriptor cache 3's pin went from 417 to
445 ps, on the same 115 um tap as in full-6. cts-9b moved that tap's driver
south of the page buffers and brought the pin to 413 ps, but the tree's
estimate then read clk_h 372 to 409 ps after repair, against 372 to 388 ps
in cts-9a, and at global route its latest clk_h sink was a flop,
u_axi_master.m_axi_awlen[0], at 447 ps, with a crossing of 95 ps. Why that
flop came out late was not traced. Neither tree is better than full-6 on
every figure, so neither was kept.

Full-5's median offsets from global route to routed (-28.5, -23.2 and
-26.2 ps, run record cts-7) put full-6's tree at about 306 to 340 ps
(clk_core), 375 to 438 ps (clk_h) and 370 to 393 ps (clk_q) routed; run
record full-6 has the routed figures.

What was not done
-----------------

* The three leaves with no clear point were not traced.
* The pocket's sinks and cache 3's pin may want one buffer of their own in
  the pocket, fed from the south; that was not tried.
* No detailed route, extraction or sign-off was run on either tree.
