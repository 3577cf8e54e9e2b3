set swap_script [file join [file dirname [file dirname [info script]]] scan swap.tcl]
if {![file readable $swap_script]} {
  utl::error FLW 9010 "scan swap script $swap_script is missing"
}
source $swap_script
