full-3: port buffer, shift-mode roots, 40 ps leaf window
=========================================================

Commit a93d025, the placed database of full-1, ``do-cts`` at 4 threads,
global routing at 6 and detailed routing at 8 in build/flow_c, then
``signoff run signoff/jihlava_nfc.toml -D work=build/flow_c -D
power=build/flow_c/power.toml -j 4`` whole and the project's own checks. The
feed points were generated for this run's grid, which is still full-1's.

Changes against full-1, each from a miss of full-1's sign-off:

* one BUFx12 between the clk_core port and the clock root (port_buffers, and
  the divider flops now have a tree);
* a delay on the scan_clk input of each divided clock's mux, equal to the
  functional offset of its root from clk_core's (29 and 26 ps, one or two
  buffers), for shift-mode hold;
* leaf balancing at 40 ps instead of 60;
* SLEW_MARGIN 15 for the repair after global routing.

The tree took 2,209 hold buffers and global routing 1,175 more. Detailed
routing ended with no violation.

Results
-------

========================================== =========== ===========
figure                                     full-1      full-3
========================================== =========== ===========
hold/func/FF (sign-off)                    +1.0 ps     -0.4 ps, 2 endpoints
hold/shift/FF (sign-off)                   -13.4 ps    -4.0 ps, 12 endpoints
data slew over 320 ps at SS                39 pins     21 pins
clock-pin slew over 60 ps at TT            60 pins     50 pins
clock tree check                           fail        pass
clk_core insertion, skew                   326, 65     326, 40
clk_h insertion, skew                      364, 72     391, 57
clk_q insertion, skew                      378, 101    381, 61
crossing skew clk_core, clk_h              82          99
crossing skew clk_core, clk_q              98          95
static drop VDD, VSS                       3.27, 3.61% 3.12, 3.69%
========================================== =========== ===========

Skew within each clock now meets 80 ps, but the crossings still miss: clk_core
landed 21 ps under the flow's estimate again, while clk_h was padded 20 ps
over its aim by a single pad buffer. The sign-off checks that passed in
full-1 passed again, and the structure check passed with the allow list.

The clock-pin slew misses are the SRAM taps of full-1, which this run did
not yet change, and the drop is the unchanged grid.

Not checked
-----------

* The remaining sign-off items of this run are in build/signoff/full_3 only;
  full-4 supersedes the run.
