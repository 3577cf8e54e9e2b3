cts-3 to cts-6: bounded leaves and crossing aims
=================================================

The tree script of commit ea8159b, developed on a copy of full-4's placed
database at 4 threads and taken to the tree (cts-3 to cts-5) or to global
routing (cts-6). No run was routed in detail. Figures are the project's clock
report at SS on the global-routed database, with parasitics from the global
routes, which read 33 to 35 ps above the extracted figures of full-4.

Cause and fix
-------------

In full-4 one clk_h leaf drove 20 sinks over 42 x 23 um from its east end, and
routed it came out about 45 ps later than the estimate. It set clk_h's latest
sink, the worst crossing and every clock slew miss. The script now holds each
leaf to 30 um of span and 20 sinks with its buffer at the center, balances
each clock in its own window (30 ps for clk_core, 12 ps for clk_core's
crossing registers, 20 ps for the divided clocks), aims clk_core's latest and
the divided clocks' earliest sink (the Jihlava-NFC plan, section Crossing
aims), and moves the divided trees and the clk_core mux to SLVT.

* cts-3 was stopped: its balancing chains overshot and clk_core ran to 459 ps.
* cts-4 stopped on a script error, since fixed.
* cts-5 tapped the page buffers 20 ps ahead of the clk_core mean, and one of
  them sat 107 ps ahead of its clk_q data, because a page buffer takes write
  data straight from the storage flops of its clk_q fill FIFO. The page buffers
  are now tapped with the clk_core crossing registers.
* cts-6 is the first tree built fully this way.

Results
-------

=========================== ================ ================
figure at global route, SS  full-4           cts-6
=========================== ================ ================
clk_core sinks              365 to 411 ps    348 to 387 ps
clk_h sinks                 401 to 477 ps    404 to 458 ps
clk_q sinks                 395 to 439 ps    398 to 437 ps
crossing clk_h, clk_q       103, 66 ps       86, 78 ps
setup, hold (func)          +1.44, +0.36 ps  +0.33, +4.99 ps
hold (shift)                -0.05 ps         -15.84 ps
hold buffers, tree + route  124 + 697        4 + 484
=========================== ================ ================

What was left: the clk_core crossing registers spread over 35 ps at global
route against 12 ps in the estimate; a chain buffer is 26 to 34 ps and a root
pad 13 to 24 ps, so each clock is placed only to about 10 ps; the SRAM taps
stopped at 60 um even when every nearby tap was late (the wider search of
ea8159b was tried only offline on cts-6's database, where it moved the cache
pins from 418 to 421 ps down to 375 to 384 ps). Shift-mode hold got worse and
is left to the routed ECO stage. Clock slew at TT, extraction and sign-off
were not run on these trees. The reference run full-5 is the first to route
this tree.
