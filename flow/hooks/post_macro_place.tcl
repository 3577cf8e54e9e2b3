source [file join [file dirname [info script]] checks.tcl]

fail_on_illegal_macros
