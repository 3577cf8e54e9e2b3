full-2: leaf balancing at a 60 ps window
========================================

Commit 9a4604e, the placed database of full-1, the ORFS ``do-cts`` step at 4
threads, global routing at 6 and detailed routing at 8, then the final stage
and GDS in build/flow_b. Only the project's clock report ran on the result; no
sign-off run was made, since full-3 followed with the fixes that full-1's
sign-off asked for.

The tree script now delays every sink group that starts more than 60 ps ahead
of its clock's latest sink, ahead of the root padding. It added 1 chain on
clk_core, 1 on clk_h and 7 on clk_q, most of them on channel 3's gated clk_q
tree.

Routed, at SS with the run's SPEF (scripts/clock_report.py):

=============================== ========= =========
figure                          full-1    full-2
=============================== ========= =========
clk_core insertion, skew        326, 65   325, 42
clk_h insertion, skew           364, 72   364, 79
clk_q insertion, skew           378, 101  377, 77
crossing skew clk_core, clk_h   82        100
crossing skew clk_core, clk_q   98        95
=============================== ========= =========

Skew within each clock met 80 ps, but the crossing skew got worse. clk_core
sits about 40 ps under the divided clocks (326 against 364 and 377 ps), so the
early end of clk_core's spread meets the late end of each divided clock's at
the crossing registers. The crossing figure depends on that offset more than
on either tree's own spread, which led to full-3's tighter window and full-4's
higher clk_core aim.

Detailed routing ended with no violation. Nothing else of this run was
checked.
