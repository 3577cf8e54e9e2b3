source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance (PSM-0021). Values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# POWER
# Until the workload gives the activity, every net toggles in 20% of the
# clk_core cycles. The rate is given per time unit of the constraints, since
# -activity with -clock reads as infinite here. The macros take the
# specification's estimates, since the fakeram views carry no real power.
set core_period [get_property [get_clocks clk_core] period]
set_power_activity -global -density [expr {0.2 / $core_period}]
set macro_watts {fakeram_256x64 0.004 fakeram7_64x256 0.002}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master] -corner slow
  }
}

report_power -corner slow

# FEED POINTS
# The chip's bumps are not fixed yet. We take a 40 um bump pitch in both
# directions with the two rails interleaved, so each rail has a bump every
# 80 um along a row, and 16 um pads that reach the M9 straps beneath them.
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16 -bump_interval 2

# CLOCK DRIVERS
# Before the tree, each clock mux and clock gate drives its whole clock net,
# and that switching lands on one rail segment beside it. The tree will
# spread it over its buffers, so the pins within 8 um along the rail of such
# a driver are reported but not judged. PSM takes no power override for a
# standard cell, which would be the direct way.
set clock_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match *u_mux_?.u_cell [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_drivers [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box yMax]]]
  }
}

proc near_clock_driver {x y drivers} {
  foreach driver $drivers {
    lassign $driver driver_x low high
    if {abs($x - $driver_x) < 8.0 && $y >= $low - 0.01 && $y <= $high + 0.01} {
      return 1
    }
  }
  return 0
}

# STATIC DROP AT SS
# The block's share of the drop is 2% of 0.63 V on each rail.
set reports $::env(REPORTS_DIR)
set summary [open $reports/3_ir_estimate.rpt w]
set failed {}
foreach net {VDD VSS} {
  set voltages $reports/3_ir_$net.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $voltages -error_file $reports/3_ir_$net.rpt
  set text [utl::teeStringEnd]
  puts $summary $text
  if {![regexp {Total power\s*:\s*([0-9.e+-]+) W} $text -> watts] || $watts <= 0} {
    utl::error FLW 9030 "the analysis of $net has no power"
  }
  set nominal [expr {$net eq "VDD" ? 0.63 : 0.0}]

  set worst 0.0
  set worst_pin ""
  set excluded 0
  set channel [open $voltages r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {[near_clock_driver $x $y $clock_drivers]} {
      incr excluded
      continue
    }
    set drop [expr {abs($nominal - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "$instance/$terminal at ($x, $y)"
    }
  }
  close $channel
  if {$worst_pin eq ""} {
    utl::error FLW 9032 "no pin voltages in $voltages"
  }
  set percent [expr {100 * $worst / 0.63}]
  set line [format "%s: worst drop %.2f mV (%.2f%%) at %s, %d pins beside clock drivers not judged" \
    $net [expr {1000 * $worst}] $percent $worst_pin $excluded]
  puts $line
  puts $summary $line
  if {$percent > 2.0} {
    lappend failed [format "%s %.2f%%" $net $percent]
  }
}
close $summary
if {[llength $failed]} {
  utl::error FLW 9031 "static IR drop above 2%: $failed"
}
