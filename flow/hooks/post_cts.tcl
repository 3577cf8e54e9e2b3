source [file join [file dirname [info script]] checks.tcl]

# Root, padding and SRAM taps of the built tree, then legal placement for the
# cells that moved or were added.
source [file join [file dirname [file dirname [info script]]] cts.tcl]
detailed_placement
check_placement -verbose

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc_checked $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_insertion "constraints read"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_insertion "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

fail_on_check_setup "clock tree synthesis"
