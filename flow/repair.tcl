source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hooks checks.tcl]

# Timing repair after the clock tree, one mode and one corner a session, as
# sign-off times them. With both corners loaded, OpenSTA gives each divided
# clock one latency up to its clock mux at both corners, the fast corner's
# early arrival and the slow corner's late one. The repair then sees hold
# misses on every path from clk_core into the divided clocks that no corner
# has (clk_h's mean sink at 272.6 ps at FF against 249.3 ps with the fast
# corner alone, run full-9).
set mode $::env(REPAIR_MODE)
set repair_corner $::env(CORNERS)
if {[llength $repair_corner] != 1} {
  utl::error FLW 9030 "a repair session loads one corner, not '$repair_corner'"
}

# DESIGN AND PARASITICS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set freed {}
if {$mode eq "shift"} {
  set freed [free_gate_test_enables]
}

# CONSTRAINTS
# The scan enable is held in both modes, as at sign-off. A free enable times
# paths from the scan_en port into SE pins against the functional clocks,
# which no mode has.
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc_checked [file join [file dirname $::env(FUNC_SDC_FILE)] jihlava_nfc_$mode.sdc]
estimate_parasitics -placement

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
puts "REPAIR $mode $repair_corner: before [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps setup,\
  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps hold"

# The slow sessions keep every hold buffer, since they cannot see the fast
# corner's hold.
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN_$repair_corner) -repair_tns 100 -skip_buffer_removal -verbose
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_$repair_corner) -setup_margin 0 -verbose
}
join_gate_test_enables $freed

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "REPAIR $mode $repair_corner: [expr {[llength [$block getInsts]] - $before}] cells added,\
  after [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps setup,\
  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps hold"

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
