source [file join [file dirname [info script]] checks.tcl]

# Root, padding and SRAM taps of the built tree, then legal placement for the
# cells that moved or were added.
source [file join [file dirname [file dirname [info script]]] cts.tcl]
detailed_placement
check_placement -verbose

# Scan chains in the order of the built tree's leaves
source [file join [file dirname [file dirname [info script]]] scan reorder.tcl]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again, with the scan enable held as at sign-off. They
# go on to global routing. Timing is repaired in sessions of their own
# (flow/repair.tcl), one corner each.
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc_checked $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_insertion "constraints read"

fail_on_check_setup "clock tree synthesis"
