# Clock tree and repair settings, read by flow/config.mk.

# CLOCK TREE
# The tree builder places LVT BUFx12 throughout. Leaf clusters of 20 sinks
# within 40 um took clk_h skew from 88 to 67 ps against the stock clustering
# (run cts-2). The root is rebuilt and padded, the divided trees' buffers go to
# SLVT, the leaves are bounded and balanced and the SRAMs are tapped by
# flow/cts.tcl from the post hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Leaf clusters are bounded again after the tree is built, in flow/cts.tcl.
# The tree builder let one clk_h leaf of 20 sinks spread over 42 x 23 um in
# run full-4. Span is the half perimeter of the sinks' box, in um.
export CLOCK_LEAF_SPAN = 30
export CLOCK_LEAF_FANOUT = 20

# Port budgets count from the built tree, so timing is repaired in the hook
# after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/post_cts.tcl

# REPAIR MARGINS
# The constraints already hold 10 ps of hold uncertainty. The flow adds 10 ps
# for the difference between its estimate and sign-off's extraction. At 20 ps
# nearly every scan input took a buffer (10,058 of 11,599 in run cts-2), since
# a scan flop's clock-to-output at FF is about 25 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# The repair after global routing fixes slew 15% inside Liberty's limit. At no
# margin, 39 pins of high-fanout placement buffers were over the 320 ps limit
# on extracted wires (run full-1).
export SLEW_MARGIN = 15
