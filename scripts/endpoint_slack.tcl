# Hold slack of every endpoint under 80 ps at each loaded corner, in the
# functional mode as sign-off times it, written as corner,pin,ps to
# SLACK_CSV. Parasitics come from SLACK_SPEF when it is set, else from the
# placement estimate with the flow's clock wire setting.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file dirname [info script]]] flow hooks checks.tcl]

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc_checked $::env(FUNC_SDC_FILE)
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SLACK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set out [open $::env(SLACK_CSV) w]
puts $out "corner,pin,slack_ps"
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 80]
  if {![llength $paths]} {
    utl::error FLW 9032 "no hold path under 80 ps at $corner"
  }
  foreach path $paths {
    puts $out [format "%s,%s,%.2f" $corner [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
}
close $out
