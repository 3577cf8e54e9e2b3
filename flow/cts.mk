# Clock tree and repair settings, read by flow/config.mk.

# CLOCK TREE
# The tree builder places LVT BUFx12 throughout. Leaf clusters of 20 sinks
# within 40 um give 67 ps of clk_h skew against 88 ps with the stock
# clustering (run cts-2). The root is rebuilt and padded, the divided trees'
# buffers go to SLVT, the leaves are bounded and balanced and the SRAMs are
# tapped by flow/cts.tcl from the post hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Leaf clusters are bounded again after the tree is built, in flow/cts.tcl,
# because the tree builder lets a leaf of 20 sinks spread over 42 x 23 um
# (run full-4). Span is the half perimeter of the sinks' box, in um.
export CLOCK_LEAF_SPAN = 30
export CLOCK_LEAF_FANOUT = 20

# Port budgets count from the built tree, so timing is repaired after the
# hook has read the constraints again, in sessions of flow/repair.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/post_cts.tcl

# REPAIR MARGINS
# The constraints already hold 10 ps of hold uncertainty. The margins below
# cover the difference between the placement estimate and sign-off's
# extraction. At FF, of the endpoints whose estimated hold slack is under
# 20 ps, 95% read at most 2.2 ps and 98% at most 4.4 ps worse once extracted,
# and at SS hardly any endpoint comes that close (run full-9, 9,323 endpoints
# at FF and 4 at SS, scripts/hold_estimate.py). The few that the margin misses
# are repaired on extracted wires in the ECO.
export HOLD_SLACK_MARGIN_fast = 5
export HOLD_SLACK_MARGIN_slow = 5
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# The repair after global routing fixes slew 15% inside Liberty's limit,
# because without a margin pins of high-fanout placement buffers end up over
# the 320 ps limit on extracted wires (39 pins, run full-1).
export SLEW_MARGIN = 15
