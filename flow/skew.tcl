source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hooks checks.tcl]
source [file join [file dirname [info script]] crossing_pairs.tcl]

# CLOCK SKEW BY FLAVOR ON THE REPAIRED DATABASE
# This stage only swaps clock buffers between flavors (SLVT, LVT, RVT), whose
# layouts are the same, so every wire stays and the extracted wires of the ECO
# still hold. The ECO's clock step judges the leaves on the routed wires and
# trims them, but the ECO's route of the whole design afterwards moves other
# leaves by up to 10 ps (a crossing at 83 ps against 80, run full-7). This
# stage closes what is left without routing.
#
# Each step (SKEW_STEP) is a session of its own with one corner and mode:
# - plan, at SS in functional mode: a clk_h or clk_q leaf whose latest sink
#   comes within 3 ps of its window's end, or that ends a crossing skewed by
#   more than 77 ps, takes SLVT on the delay buffers of its own chain and on
#   itself, as far as needed and as long as its earliest sink stays 10 ps
#   inside the window; where that is not enough for a crossing, the clk_core
#   leaf at the other end takes LVT or RVT, as long as its latest sink stays
#   3 ps inside clk_core's window. An SRAM clock pin within 3 ps of its
#   window's end takes SLVT on its own driver chain in the same way. Each gain
#   is measured in the session.
# - check, once in each mode at each corner, FF first: the swaps are applied
#   one by one, and a swap that takes the worst setup or hold slack under its floor
#   (the worst slack before the swaps, or 5 ps of setup and 4 ps of hold,
#   whichever is lower) is dropped. The last check writes the database. A
#   swap dropped in a later session stays applied in the earlier sessions'
#   checks of the swaps after it.
#   At FF a check also repairs hold by flavor (HOLD BY FLAVOR below).
set step $::env(SKEW_STEP)
set mode $::env(SKEW_MODE)
set plan_file $::env(RESULTS_DIR)/5_5_skew_plan.txt

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# The clock gates are timed in shift mode as sign-off times them (see CLOCK
# GATES IN SHIFT MODE in flow/eco.tcl); the database keeps its connections.
set freed {}
if {$mode eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SE]
      lappend freed [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  if {![llength $freed]} {
    utl::error FLW 9030 "no clock gate found to time in shift mode"
  }
}
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc_checked [file join [file dirname $::env(FUNC_SDC_FILE)] jihlava_nfc_$mode.sdc]

set block [ord::get_db_block]

proc swap_flavor {inst flavor} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" name
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL"} {
    utl::error FLW 9031 "no master $name for [$inst getName]"
  }
  $inst swapMaster $target
}

proc flavor_of {inst} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    utl::error FLW 9032 "no flavor in [[$inst getMaster] getName]"
  }
  return $flavor
}

# Slow-corner arrival in ps at a pin of a clock buffer, with the timer
# brought up to date first
proc pin_arrival {inst pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins "[$inst getName]/$pin_name"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set worst ""
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      if {$worst eq "" || $seconds > $worst} { set worst $seconds }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 9033 "no clock arrival at [$inst getName]/$pin_name"
  }
  return [expr {$worst * 1e12}]
}

# The delay buffers between a leaf and its tree buffer that drive nothing else
proc own_chain {leaf} {
  set chain {}
  set inst $leaf
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    if {![string match clkleaf_* [$up getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend chain $up
    set inst $up
  }
  return $chain
}

# The SRAM's driver, its repeater and its pad buffers, nearest the pin first
proc sram_chain {driver} {
  set chain [list $driver]
  set inst $driver
  while 1 {
    set net [[$inst findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} break
    set up [$upstream getInst]
    if {![string match clksram* [$up getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend chain $up
    set inst $up
  }
  return $chain
}

# SLVT on the buffers of a chain, largest measured gain first, until the need
# is covered or the room is spent
proc take_slvt {leaf chain need room} {
  set before [pin_arrival $leaf Y]
  set options {}
  foreach inst $chain {
    set flavor [flavor_of $inst]
    if {$flavor eq "SL"} continue
    swap_flavor $inst SL
    lappend options [list $inst [expr {$before - [pin_arrival $leaf Y]}]]
    swap_flavor $inst $flavor
  }
  set taken 0.0
  set names {}
  foreach option [lsort -real -decreasing -index 1 $options] {
    lassign $option inst gain
    if {$taken >= $need} break
    if {$gain <= 0 || $taken + $gain > $room} continue
    swap_flavor $inst SL
    lappend names [$inst getName]
    set taken [expr {$taken + $gain}]
  }
  return [list $names $taken]
}

if {$step eq "plan"} {
  # The same windows, trigger and margin as the ECO's clock step
  set windows {clk_core {300 350} clk_h {360 420} clk_q {360 420}}
  set trigger_ps 3
  set margin_ps 10
  set crossing_limit_ps 80

  set leaves {}
  set leaf_clock {}
  set sink_of {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![dict exists $windows $clock]} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]
      if {[string match u_clock_reset.u_divider.* $name]} continue
      set leaf_name [[[[$iterm getNet] getFirstOutput] getInst] getName]
      set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
      dict lappend leaves $leaf_name $latency
      dict set leaf_clock $leaf_name $clock
      dict set sink_of $name [list $leaf_name $latency]
    }
  }

  # Divided leaves late against their window
  set need_of {}
  dict for {leaf_name times} $leaves {
    set clock [dict get $leaf_clock $leaf_name]
    if {$clock eq "clk_core"} continue
    lassign [dict get $windows $clock] low high
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest > $high - $trigger_ps} {
      dict set need_of $leaf_name [expr {$latest - ($high - $margin_ps)}]
    }
  }

  # Crossing pairs over the trigger, found as the clock report finds them
  set pairs {}
  set count 0
  foreach pair [crossing_pairs] {
    set from [lindex $pair 0]
    set registers {}
    foreach pin [lrange $pair 2 3] {
      lappend registers [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
    if {![dict exists $sink_of [lindex $registers 0]] || ![dict exists $sink_of [lindex $registers 1]]} continue
    incr count
    lassign [expr {$from eq "clk_core" ? $registers : [lreverse $registers]}] core_register divided_register
    lassign [dict get $sink_of $core_register] core_leaf core_latency
    lassign [dict get $sink_of $divided_register] divided_leaf divided_latency
    set skew [expr {$divided_latency - $core_latency}]
    if {$skew <= $crossing_limit_ps - $trigger_ps} continue
    lappend pairs [list $core_leaf $divided_leaf $skew]
    set need [expr {$skew - ($crossing_limit_ps - $margin_ps)}]
    if {![dict exists $need_of $divided_leaf] || $need > [dict get $need_of $divided_leaf]} {
      dict set need_of $divided_leaf $need
    }
  }
  puts "SKEW plan: $count register pairs between clk_core and the divided clocks, [llength $pairs] over\
    [expr {$crossing_limit_ps - $trigger_ps}] ps, [dict size $need_of] divided leaves to hurry"

  # Divided leaves: SLVT on their own chain and on themselves, largest gain
  # first, each gain measured
  set plan {}
  set gained {}
  dict for {leaf_name need} $need_of {
    set clock [dict get $leaf_clock $leaf_name]
    lassign [dict get $windows $clock] low high
    set times [dict get $leaves $leaf_name]
    set room [expr {[tcl::mathfunc::min {*}$times] - ($low + $margin_ps)}]
    set leaf [$block findInst $leaf_name]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* $leaf_name]} {
      puts [format "SKEW plan: %s (%s) is %.1f ps late and no leaf buffer" $leaf_name $clock $need]
      continue
    }
    lassign [take_slvt $leaf [concat [list $leaf] [own_chain $leaf]] $need $room] names taken
    foreach name $names {
      lappend plan [list $name SL]
    }
    dict set gained $leaf_name $taken
    puts [format "SKEW plan: %s (%s) %.1f ps late, %.1f ps of room: SLVT on %s, about %.1f ps" \
      $leaf_name $clock $need $room [expr {[llength $names] ? [join $names ", "] : "nothing"}] $taken]
  }

  # SRAM clock pins late against their window
  # Each SRAM hangs on its tree through a driver chain of its own, which the
  # tree script sizes on the placement estimate, so a routed pin can end past
  # its window (357 ps against clk_core's 350, run full-12).
  set sram_masters [::clock_arrival::macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {![dict exists $windows $clock]} continue
    lassign [dict get $windows $clock] low high
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getName] ni $sram_masters} continue
      set latency [expr {[lindex [dict values $corners] 0] * 1e12}]
      if {$latency <= $high - $trigger_ps} continue
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      set need [expr {$latency - ($high - $margin_ps)}]
      set room [expr {$latency - ($low + $margin_ps)}]
      lassign [take_slvt $leaf [sram_chain $leaf] $need $room] names taken
      foreach name $names {
        lappend plan [list $name SL]
      }
      puts [format "SKEW plan: %s (%s, %.1f ps) %.1f ps late, %.1f ps of room: SLVT on %s, about %.1f ps" \
        [[$iterm getInst] getName] $clock $latency $need $room \
        [expr {[llength $names] ? [join $names ", "] : "nothing"}] $taken]
    }
  }

  # clk_core leaves at the other end of pairs still over the aim
  set core_need {}
  foreach pair $pairs {
    lassign $pair core_leaf divided_leaf skew
    set taken [expr {[dict exists $gained $divided_leaf] ? [dict get $gained $divided_leaf] : 0}]
    set need [expr {$skew - $taken - ($crossing_limit_ps - $margin_ps)}]
    if {$need <= 0} continue
    if {![dict exists $core_need $core_leaf] || $need > [dict get $core_need $core_leaf]} {
      dict set core_need $core_leaf $need
    }
  }
  lassign [dict get $windows clk_core] low high
  dict for {leaf_name need} $core_need {
    set leaf [$block findInst $leaf_name]
    set room [expr {$high - $trigger_ps - [tcl::mathfunc::max {*}[dict get $leaves $leaf_name]]}]
    if {$leaf eq "NULL" || ![string match clkbuf_leaf_* $leaf_name]} {
      puts [format "SKEW plan: clk_core %s is %.1f ps early and no leaf buffer" $leaf_name $need]
      continue
    }
    set flavor [flavor_of $leaf]
    set before [pin_arrival $leaf Y]
    set choice ""
    foreach other {L R} {
      if {$other eq $flavor} continue
      swap_flavor $leaf $other
      set delay [expr {[pin_arrival $leaf Y] - $before}]
      swap_flavor $leaf $flavor
      if {$delay <= 0 || $delay > $room} continue
      if {$choice eq "" || ([lindex $choice 1] < $need && $delay > [lindex $choice 1]) ||
          ($delay >= $need && $delay < [lindex $choice 1])} {
        set choice [list $other $delay]
      }
    }
    if {$choice eq ""} {
      puts [format "SKEW plan: clk_core %s is %.1f ps early, %.1f ps of room, no flavor fits" $leaf_name $need $room]
      continue
    }
    lassign $choice other delay
    swap_flavor $leaf $other
    lappend plan [list $leaf_name $other]
    puts [format "SKEW plan: clk_core %s is %.1f ps early, %.1f ps of room: %s, about %.1f ps" \
      $leaf_name $need $room $other $delay]
  }

  set handle [open $plan_file w]
  foreach entry $plan {
    puts $handle $entry
  }
  close $handle
  puts "SKEW plan: [llength $plan] swaps"
  exit
}

# CHECK
# The swaps of the plan are applied one by one in this mode and corner. A swap
# that takes the worst setup or hold slack under its floor is dropped.
set floors {max 5 min 4}
set handle [open $plan_file]
set plan [lmap line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} continue
  set line
}]
close $handle
proc worst_ps {side} {
  # The timer gives seconds.
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
set limits {}
foreach {side floor} $floors {
  set before [worst_ps $side]
  dict set limits $side [expr {min($before, $floor)}]
  puts [format "SKEW check %s %s: worst %s slack %.1f ps before the swaps" $mode $::env(CORNERS) $side $before]
}
set kept {}
foreach entry $plan {
  lassign $entry name flavor
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 9034 "no instance $name for the swap"
  }
  set old [flavor_of $inst]
  swap_flavor $inst $flavor
  set broken {}
  dict for {side limit} $limits {
    set worst [worst_ps $side]
    if {$worst < $limit} {
      lappend broken [format "%s %.1f ps" $side $worst]
    }
  }
  if {[llength $broken]} {
    swap_flavor $inst $old
    puts "SKEW check $mode $::env(CORNERS): $name to $flavor dropped, worst [join $broken {, }]"
  } else {
    lappend kept $entry
  }
}

# HOLD BY FLAVOR
# At FF, an endpoint whose hold slack is under 2 ps gets slower flavors on
# its path, a step at a time (SLVT to LVT to RVT), from the cell nearest the
# endpoint back to the launching register, each step measured, until its
# slack reaches 2 ps. Such misses follow the clock step, which can move the
# leaf that launches a direct scan path 39 ps earlier and leave -0.1 ps of
# hold at FF (run full-7). A slower flavor costs setup, which the sessions at
# SS check afterwards against their floors.
if {$::env(CORNERS) eq "fast"} {
  set target_ps 2.0
  set slower {SL L L R}
  proc hold_slack_ps {pin} {
    return [expr {[[lindex [find_timing_paths -to $pin -path_delay min -endpoint_path_count 1] 0] slack] * 1e12}]
  }
  # Endpoints and the cells of their paths are read before the first swap.
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max $target_ps -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach path_pin [lrange [[$end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $path_pin]
      if {$iterm in {"" NULL}} break
      set name [[$iterm getInst] getName]
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
      if {[string match */CLK [get_full_name $path_pin]]} break
    }
    lappend misses [list [$end pin] [expr {[$end slack] * 1e12}] $cells]
  }
  foreach miss $misses {
    lassign $miss pin first cells
    set pin_name [get_full_name $pin]
    set slack [hold_slack_ps $pin]
    set steps {}
    foreach name $cells {
      if {$slack >= $target_ps} break
      if {[string match u_clock_reset.* $name] || [string match clk* $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]] ||
          ![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} continue
      while {$slack < $target_ps && [dict exists $slower $flavor]} {
        set next [dict get $slower $flavor]
        swap_flavor $inst $next
        set after [hold_slack_ps $pin]
        if {$after <= $slack} {
          swap_flavor $inst $flavor
          break
        }
        lappend kept [list $name $next]
        lappend steps "$name $next"
        set slack $after
        set flavor $next
      }
    }
    puts [format "SKEW hold %s %s: %s from %.1f to %.1f ps by %s" $mode $::env(CORNERS) $pin_name \
      $first $slack [expr {[llength $steps] ? [join $steps ", "] : "nothing"}]]
  }
}

foreach {side floor} $floors {
  puts [format "SKEW check %s %s: worst %s slack %.1f ps after %d swaps" $mode $::env(CORNERS) $side \
    [worst_ps $side] [llength $kept]]
}
set handle [open $plan_file w]
foreach entry $kept {
  puts $handle $entry
}
close $handle

if {$step eq "write"} {
  foreach pair $freed {
    lassign $pair iterm net
    $iterm connect $net
  }
  write_db $::env(RESULTS_DIR)/5_5_skew.odb
}
