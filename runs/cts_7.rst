cts-7 and cts-8: full-5's routed clock misses
=============================================

The tree script of commits f393a4d (cts-7) and 3fb15a9 (cts-8), each run on a
copy of full-5's placed database (commit 6cbc432, same flow otherwise) at 4
threads: ``make cts``, then the ORFS global route step alone
(``do-5_1_grt`` with the route rule's settings). Neither run was routed in
detail, extracted or signed off. Figures are the project's clock report at SS
(``scripts/clock_report.py`` without ``--spef``) on the global-routed
database, next to the same report on full-5's global-routed database and on
its routed database with the SPEF.

Full-5 routed missed five clock targets at SS: clk_core ran to 355 ps, clk_h
from 348 to 430 ps with 82 ps of skew, and the crossings from clk_core were
102 ps to clk_h and 81 ps to clk_q. Both crossings started at
u_clock_reset.abort_c (329 ps).

Causes
------

Every clock pin of full-5's routed database was compared with the flow's
placement estimate and the global-route estimate. 266 pins had more than
60 ps of slew or 10 ps of wire delay at SS. Long leaf inputs were common and
mostly well estimated, so they are balanced out. Four causes remained.

* The eight late clk_h sinks (u_axi_master.w_skid_data and m_axi_wdata, all
  430 ps) sit on four split leaves in the channel east of channel 2's page
  buffers, fed by chains hung on clkbuf_5_7_0_clk_h_regs 56 um away on the
  west side. The route went round the south end of both macros:

  ================================ ======== ========== ======
  clkleaf_clk_h_0_195_0/A          routed   global     placed
  ================================ ======== ========== ======
  wire delay, ps                   43.4     35.9       10.0
  slew, ps                         135      114        44
  ================================ ======== ========== ======

  No other clock pin's wire came out more than 12 ps over its placement
  estimate (the next was channel 3's clk_q gate, 11 ps).
* 1,170 of the 1,985 clk_core crossing registers, abort_c among them, routed
  at 322 to 340 ps, up to 21 ps under their floor 12 ps below clk_core's
  latest sink (3 to 18 ps under it in the flow's estimate). Whole leaves
  sat there (clkbuf_leaf_72_clk_c_regs, abort_c's leaf, holds 16 crossing
  registers of 20 within 3 ps), so sharing a leaf was not the cause. A BUFx4
  at a leaf input takes 26 to 35 ps, while the room between a group's floor
  and 5 ps past the latest sink is 17 ps, so the balancing added nothing.
* Descriptor cache 0's pin hung 102 um from its tap. The placement estimate
  gave that wire 89 ps (204 ps slew), routed it took 52 ps (122 ps), so the
  pin came out 37 ps earlier against the rest of clk_h than estimated.
  The other SRAM pins came out between 2 ps later and 14 ps earlier.
* clk_core's latest sink routed 17 ps under the flow's estimate (372 to
  355 ps), where the aim had counted 24 ps from full-4.

Fixes
-----

* A leaf more than 40 um from its tree buffer whose two L-shaped routes both
  cross a macro moves to the tree buffer of its clock, within 60 um and clear
  of macros, that is closest in arrival. Both runs moved exactly the four
  leaves of full-5's late sinks, to clkbuf_5_20_0_clk_h_regs (10 ps apart).
  Four other clk_h leaves matched the rule but had no such buffer, and
  stayed; none of them was late in full-5.
* A balancing chain of BUFx4 stops short of the deficit and one BUFx2 (SLVT
  or LVT) makes up the rest.
* Each SRAM clock pin gets a second BUFx12 beside the pin, so that the long
  wire carries a buffer input only.
* clk_core aims at 361 ps in the estimate for its latest sink.
* From cts-8, every balancing pass and the finished tree are legalized before
  they are measured. In cts-7 the chains were legalized only after the
  script, and the u_sector_framer transmit tree spread from 335 to 368 ps to
  331 to 377 ps, which set clk_core's latest sink.

Results
-------

Clock figures are earliest, mean and latest sink in ps, SRAM pins included.
"Predicted" adds full-5's median offset from global route to routed, taken
over its flops (-28.5 ps for clk_core, -23.2 ps for clk_h, -26.2 ps for
clk_q), to each sink.

=========================== ============= ============= ============= ============= =============
SS, ps                      full-5 global full-5 routed cts-7 global  cts-8 global  cts-8
                                                                                    predicted
=========================== ============= ============= ============= ============= =============
clk_core                    350, 365, 397 322, 337, 355 342, 368, 391 346, 368, 384 317, 339, 355
clk_core skew               47            33            49            38            38
clk_h                       366, 406, 442 348, 384, 430 388, 403, 424 389, 403, 427 366, 380, 404
clk_h skew                  76            82            36            38            38
clk_q                       398, 420, 440 370, 394, 413 396, 409, 421 398, 411, 424 372, 385, 398
clk_q skew                  42            43            25            26            26
crossing to clk_h           87            102           56            48            53
crossing to clk_q           86            81            53            54            56
abort_c                     355           329           370           370           342
descriptor cache 0 pin      366           348           394           393           370
m_axi_wdata[20]             441           430           414           413           390
setup, worst pair           +8            +1            +7            +19           \-
hold at FF, worst pair      +3            -5            +9            +3            \-
=========================== ============= ============= ============= ============= =============

The flow's estimate after the tree read clk_core 340 to 372 ps in full-5,
331 to 377 ps in cts-7 and 335 to 370 ps in cts-8, clk_h 360 to 390, 363 to
385 and 363 to 383 ps, and clk_q 372 to 397, 373 to 390 and 373 to 390 ps.
The tree held 12,798 hold buffers in full-5, 11,152 in cts-7 and 11,216 in
cts-8, and global routing added 310, 573 and 563 (its own count). The flow's
slack after repair at global route was +3.3, +2.7 and +4.7 ps with hold met,
and global routing ended without overflow in all three.

The eight late clk_h sinks and the crossings are closed at global route, and
clk_h and clk_q are about 40 ps narrower. Predicted routed, clk_h and clk_q
sit inside their windows, and both crossings are below 60 ps. clk_core's
latest sink is predicted at 355 ps, still 5 ps over its window. In the flow's
estimate the balanced tree ended at 354 ps, the smallest root pad (a BUFx2 in
SLVT, 14 ps) took it to 368 ps against the 361 ps aim, and the final
legalization to 370 ps. At full-5's offset of 17 ps that is 353 ps routed.
The latest sinks are u_sector_framer's read_done FIFO, now crossing
registers lifted to the top of their window.

Lines from cts-8's tree log and clock report::

  cts: clkbuf_leaf_split_132 moved from clkbuf_5_7_0_clk_h_regs to clkbuf_5_20_0_clk_h_regs across a macro, 10 ps apart
  cts: clk_core leaves balanced with 302 delay chains, 33.8 ps a buffer, 230 with a BUFx2 (BUFx2_ASAP7_75t_SL 17.5 ps, BUFx2_ASAP7_75t_L 27.2 ps)
  cts: clk_core padded with 1 buffers, latest sink at 368 ps
  cts: u_descriptor_engine.g_channel\[0\].u_cache.u_sram.u_macro on clkbuf_3_2_0_clk_h_regs (273 ps at the buffer, 80 um), pin at 366 ps, aim 370 ps
  constraints read: clk_core insertion 356 ps, 336 to 370 ps, skew 34 ps
  clk_core and clk_h: worst crossing skew 48 ps (u_sector_framer.u_host_job.store[1][49]$_DFFE_PP_ to u_scatter_gather.data_ar_address[39]$_DFFE_PP_)
  clk_core and clk_q: worst crossing skew 54 ps (u_clock_reset.abort_c$_DFF_P_ to gen_channel[1].u_page_buffer.u_fill.store[0][29]$_DFFE_PP_)
  MISS: clk_core latest sink 384 ps over 350 ps (u_sector_framer.u_read_done.store[0][25]$_DFFE_PP_)

What failed or was not checked
------------------------------

* No detailed route, extraction, final stage or sign-off was run on either
  tree, so every routed figure of cts-7 and cts-8 is a prediction. Full-5's
  offsets from global route to routed spread over 6 to 16 ps between the 5th
  and 95th percentile of each clock, and the SRAM pins, which now hang on a
  second buffer, may not follow the flops' offset. Shift mode, clock slew at
  TT and the clock report's window checks at global route (which read about
  25 ps high) were not judged.
* clk_core's latest sink is predicted over its window. The root pad's
  14 ps step is the limit, and a finer last step is still to be found.
* Descriptor cache 3's pin is the latest clk_h sink at global route (427 ps,
  404 ps predicted). Its tap moved to a buffer 112 um away in cts-8.
* Fast-corner hold from clk_q to clk_q reads +3 ps at global route, as
  full-5's worst pair did before its routed -5 ps.
* The plan's section Crossing aims still gives full-4's offsets for the aims.
