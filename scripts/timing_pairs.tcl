# LOAD ONE CORNER AND MODE
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# CLOCK GATES IN SHIFT MODE
# In a shift-mode session each gate's test enable leaves its net, so that the
# clock passes the gate as it does at sign-off. The database is not written.
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# and the shift-mode SDC holds scan_en, so the registers behind the cycle
# generators' clock gates would go untimed here while sign-off times them
# (without this, 6.0 ps of hold at FF against sign-off's 4.4 ps, run full-6).
if {$::env(MODE) eq "shift"} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] disconnect
      incr freed
    }
  }
  if {!$freed} {
    puts "ERROR: no clock gate found to time in shift mode"
    exit 1
  }
  puts "$freed clock gate test enables left free"
}
read_sdc $::env(SDC_FILE)

# WORST PATH OF EACH CLOCK PAIR
# Slack is in the SDC's unit (ps). A pair's figure is its worst path end over
# every path group, the resets' set_max_delay bound included, as
# scripts/clock_report.py counts it, with the check type of
# scripts/check_type.tcl. A pair with no timed path gets an empty row.
source [file dirname [info script]]/check_type.tcl

set handle [open $::env(REPORT_FILE) w]
puts $handle "mode,corner,launch,capture,check,slack_ps,startpoint,endpoint,check_type"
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
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [check_type $path]
      } else {
        lappend row {} {} {} {}
      }
      puts $handle [join $row ,]
    }
  }
}
close $handle
