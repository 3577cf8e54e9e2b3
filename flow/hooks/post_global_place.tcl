source [file join [file dirname [info script]] checks.tcl]

set stitch_script [file join [file dirname [file dirname [info script]]] scan stitch.tcl]
if {![file readable $stitch_script]} {
  utl::error FLW 9011 "scan stitch script $stitch_script is missing"
}
source $stitch_script

fail_on_check_setup "global placement"
