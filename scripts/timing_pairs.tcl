# LOAD ONE CORNER AND MODE
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# WORST PATH OF EACH CLOCK PAIR
# Slack is in the SDC's unit (ps). Each path group (the clock's own, and the
# resets' bound) gives its worst path, and the least slack of them is kept. A
# pair with no timed path gets an empty row.
set handle [open $::env(REPORT_FILE) w]
puts $handle "mode,corner,launch,capture,check,slack_ps,startpoint,endpoint"
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach launch $clocks {
  foreach capture $clocks {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set row [list $::env(MODE) $::env(CORNER) $launch $capture $check]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend row [format %.1f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
      } else {
        lappend row {} {} {}
      }
      puts $handle [join $row ,]
    }
  }
}
close $handle
