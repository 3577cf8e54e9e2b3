place-1: first placement on the designed floorplan
==================================================

Commit 34534cb, ``make place`` from a clean build folder, 8 threads, about 18
minutes from synthesis. The floorplan script sized the core at 284.04 x 142.02
um for 53% starting utilization and placed the eight page buffers in one middle
row in PHY order (pairs mirrored, R180 and MX, so the clock pins are at the
south end), the four descriptor caches at the ends of the north band, and the
pins by interface.

==================== ======== ========
figure               value    target
==================== ======== ========
cells after synthesis 68,520
flops                11,610   (11,599 scan flops, 11 left plain)
placed cells         67,708
cell area (um2)      9,521
utilization          53.0%    53%
SLVT share           4.9%     at most 32%
global route overflow 0
==================== ======== ========

Setup slack at SS with ideal clocks, 5% derates and the locked uncertainty
(``3_place_summary.rpt``), in ps, TNS 0 everywhere:

========== ======== ======= =======
launch     clk_core clk_h   clk_q
========== ======== ======= =======
clk_core   +87.5    +93.5   +49.3
clk_h      +205.7   +436.6  +922.2
clk_q      +106.3   +756.6  +913.1
========== ======== ======= =======

The placed criterion (within 50 ps on clk_core and 5% of the period on the
divided clocks) is met with margin. The worst clk_core path starts at the
abort register in clock_reset and fans out through two buffer levels into the
framer's host-job FIFO; the worst clk_core to clk_q path is a page-buffer
handshake into the cycle generator. Hold at FF is -4.5 ps before repair.

Static IR estimate (``make ir-estimate``, OpenROAD analyze_power_grid at SS on
the placed database, 59.4 mW with 20% activity and the macro powers of the
limits, sources on the M9 straps at a 40 um bump pitch): the tool's own worst
drop is 4.29% on VDD and 3.96% on VSS, at the pins next to the three clock
muxes, whose clock nets are still unbuffered before the tree. Away from those
pins the worst drop is 0.91% (VDD) and 0.79% (VSS), at the page buffers. The 2%
target is therefore not shown yet: the figure that counts is signoff's ir check
on the routed layout, which has not run.
