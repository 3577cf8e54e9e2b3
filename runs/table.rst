Runs
====

Each row is one flow run at SS with 5% OCV and the locked uncertainty. Slack is
in ps, area is standard-cell area in um2 (taps and macros excluded). A dash is a
figure that the stage reached does not give.

========== ======= =============== ========= ========== =========== ======== ===== ======= ============================
run        commit  stage reached   WNS       TNS        hold (FF)   overflow DRC   area    record
========== ======= =============== ========= ========== =========== ======== ===== ======= ============================
synth-1    4fc835e synthesis       \-        \-         \-          \-       \-    21,287  synth_1.rst (OPQ_DEPTH 8)
place-1    34534cb placement       +49.3     0          -4.5        0        \-    9,521   place_1.rst
place-2    4e5f847 placement       +72.1     0          \-          0        \-    9,493   ci_1.rst (clean clone)
cts-1      8215101 clock tree      -586.7    -849,024   \-          \-       \-    \-      cts_1.rst (stock tree, stopped)
cts-2      8215101 clock tree      +1.1      0          -42.9       \-       \-    11,173  cts_2.rst
route-1    8215101 global route    +2.6      0          met         0        \-    \-      route_1.rst (stopped in metrics)
route-2    8215101 global route    +3.2      0          met         0        \-    \-      route_2.rst (stopped in detailed route)
full-1     494b5d9 sign-off        +24.9     0          -13.4       0        0     10,728  full_1.rst
full-2     9a4604e GDS             \-        \-         \-          0        0     \-      full_2.rst (clock report only)
full-3     a93d025 sign-off        +15.1     0          -4.0        0        0     10,764  full_3.rst
full-4     a4d25a2 sign-off        +28.3     0          -5.5        0        0     10,685  full_4.rst
cts-6      ea8159b global route    +0.3      0          +5.0        0        \-    \-      cts_6.rst (cts-3 to cts-5 too)
eco-1      3e5bcf0 ECO on full-4   +28.4     0          +2.1        0        0     \-      eco_1.rst (slack and electrical only)
full-5     6d54426 sign-off        +1.9      0          -9.3        0        0     10,872  full_5.rst (clean clone, make signoff)
cts-7      f393a4d global route    +2.7      0          met         0        \-    \-      cts_7.rst (on full-5's placement)
cts-8      3fb15a9 global route    +4.7      0          met         0        \-    \-      cts_7.rst (on full-5's placement)
full-6     01f286a sign-off        +16.5     0          +4.4        0        0     10,721  full_6.rst (clean clone, make signoff)
cts-9a     01f286a global route    +0.4      0          met         0        \-    \-      cts_9.rst (trial script, not kept)
cts-9b     01f286a global route    +1.4      0          met         0        \-    \-      cts_9.rst (trial script, not kept)
full-7     722438b sign-off        +21.4     0          -0.07       0        0     10,724  full_7.rst (ECO clock step on full-6's routes)
full-8     68136fe sign-off        +21.4     0          +3.0        0        0     10,724  full_8.rst (skew stage, SIGNOFF PASS)
full-9     f9d669b sign-off        +21.4     0          +3.0        0        0     10,724  full_9.rst (one go from empty, flow a748a8e)
cts-10a    253754e global route    +0.6      0          +4.6        0        \-    \-      cts_10.rst (no scan reorder, on full-9's placement)
cts-10b    253754e clock tree      +7.1      0          +4.9        \-       \-    \-      cts_10.rst (scan reorder, repair only)
full-10    c322d63 sign-off        +21.6     0          +3.2        0        0     10,100  full_10.rst (SIGNOFF FAIL: one SE pin's slew, record)
ref-12     f9d669b final database  \-        \-         \-          0        \-    \-      ref_12.rst (release 1.2 again, every-pair crossing 85.3 ps)
full-11    40f88b9 global route    +6.9      0          -15.0       0        \-    \-      full_11.rst (reset repairs, stopped in detailed route)
full-12    114edc9 sign-off        +36.7     0          +4.3        0        0     10,273  full_12.rst (SIGNOFF PASS, every-pair crossings 74 and 73 ps)
units-1    4566cc4 synthesis       \-        \-         \-          \-       \-    \-      units_1.rst (hierarchy kept, cells by unit)
========== ======= =============== ========= ========== =========== ======== ===== ======= ============================

Slack at placement is with ideal clocks, the worst over all nine ordered
clock pairs; hold is before repair, which the clock tree stage does. From the
clock tree on, slack is the flow's own figure after repair, with both corners
loaded and propagated clocks, and "met" means that hold repair met its 20 ps
margin everywhere. From cts-10 on, the flow's figures come from sessions of
one corner each (setup at SS, hold at FF, placement estimate). From full-1 on, slack, hold and DRC are sign-off's on the
routed layout (worst over both modes and all corners), area is sign-off's cell
area, and DRC counts the deck's judged violations.
