source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set clocks {clk_core clk_h clk_q}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "placed cells %d, cell area %.1f um2, tap area %.1f um2, macro area %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts $summary [format "utilization %.1f%% without taps, %.1f%% with them" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# SLOW CORNER TIMING BY CLOCK PAIR
# Worst and total negative slack of every ordered pair of functional clocks,
# each endpoint counted once. Ports count with the clock of their delay.
puts $summary "\nlaunch    capture   WNS ps    TNS ps    endpoints failing"
set paths_report $reports/3_place_worst_paths.rpt
file delete $paths_report
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $summary [format "%-9s %-9s %9s" $launch $capture "no paths"]
      continue
    }
    puts $summary [format "%-9s %-9s %9.1f %9.1f %6d" $launch $capture $worst $total $failing]
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_report
  }
}
set hold [find_timing_paths -path_delay min -corner fast -group_path_count 1]
puts $summary [format "\nworst hold slack at the fast corner %.1f ps" [sta::time_sta_ui [[lindex $hold 0] slack]]]

# CONGESTION
# A global route of the placed cells shows where the channels fill. Its
# wires are not kept.
source $::env(FASTROUTE_TCL)
utl::teeFileBegin $reports/3_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.drc
utl::teeFileEnd
close $summary

# PICTURE
# The cells, macros, soft blockages and pins are written out as boxes and
# drawn by KLayout.
set boxes $::env(OBJECTS_DIR)/3_place_boxes.txt
set channel [open $boxes w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
exec klayout -zz -r [file join [file dirname [info script]] place_image.py] \
  -rd boxes=$boxes -rd image=$reports/place.png >@ stdout 2>@ stderr
