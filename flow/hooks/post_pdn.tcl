source [file join [file dirname [info script]] checks.tcl]

cut_m7_to_via_landings
fail_on_unconnected_supplies
