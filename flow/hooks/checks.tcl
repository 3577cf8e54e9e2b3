# SDC NAMES
# OpenSTA only warns when an SDC name matches nothing. Each such warning in the
# given text stops the flow.
proc fail_on_unmatched_names {text source} {
  set misses [regexp -all -inline -line {^.*\[WARNING STA-\d+\].* not found\.?$} $text]
  if {[llength $misses]} {
    foreach line $misses {
      puts $line
    }
    utl::error FLW 9001 "[llength $misses] SDC names in $source match nothing"
  }
}

proc fail_on_unmatched_names_in_log {log} {
  if {![file readable $log]} {
    utl::error FLW 9002 "cannot read $log to check the SDC names"
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  fail_on_unmatched_names $text $log
}

proc read_sdc_checked {sdc} {
  if {![file readable $sdc]} {
    utl::error FLW 9003 "cannot read $sdc"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 9004 "reading $sdc failed: $message"
  }
  fail_on_unmatched_names $text $sdc
}

# CONSTRAINED ENDPOINTS
# check_setup prints nothing on a fully constrained design, so any output
# (an unconstrained endpoint, an unclocked register, a missing port delay, a
# loop) stops the flow.
proc fail_on_check_setup {stage} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    utl::error FLW 9005 "check_setup after $stage is not clean"
  }
}

# MACROS
proc fail_on_illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr errors
      }
    }
  }
  if {![llength $macros]} {
    utl::error FLW 9006 "the design has no macros"
  }
  if {$errors} {
    utl::error FLW 9007 "$errors macro placement errors"
  }
}

# SUPPLIES
proc fail_on_unconnected_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 9008 "$errors supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
      utl::error FLW 9009 "the $net grid does not reach every cell: $message"
    }
  }
}

# CLOCK GATES IN SHIFT MODE
# In a shift-mode session each gate's test enable leaves the scan enable's net
# while the constraints are read and the repair runs, so that the clock passes
# the gate as it does at sign-off. OpenSTA passes no clock edge through an ICG
# whose test enable is held at 1, which would leave the registers behind the
# gates untimed and out of the mean arrival that the port budgets count from,
# while sign-off times them (hold misses of up to 9.3 ps at FF from the PHY
# inputs into the cycle generators' port registers, run full-5). The pins are
# joined again before the database is written.
proc free_gate_test_enables {} {
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 9011 "the test enable of [$inst getName] is unconnected"
      }
      $iterm disconnect
      lappend freed [list $iterm $net]
    }
  }
  if {![llength $freed]} {
    utl::error FLW 9012 "no clock gate found to time in shift mode"
  }
  puts "[llength $freed] clock gate test enables left free"
  return $freed
}

proc join_gate_test_enables {freed} {
  foreach pair $freed {
    lassign $pair iterm net
    $iterm connect $net
  }
}
