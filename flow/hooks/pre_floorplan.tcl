source [file join [file dirname [info script]] checks.tcl]

# The constraints were first read when the netlist was loaded into OpenROAD.
fail_on_unmatched_names_in_log $::env(LOG_DIR)/1_synth.log
