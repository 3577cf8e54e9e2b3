source [file join [file dirname [info script]] checks.tcl]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc_checked $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

fail_on_check_setup "clock tree synthesis"
