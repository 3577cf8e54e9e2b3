# CLOCK LEAVES ON THE ROUTED WIRES
# Sourced by flow/eco.tcl in its clock step: one session at SS in functional
# mode, on the routed database and its extracted wires, ahead of the repair.
#
# The tree script balances the leaves on the placement estimate, which draws
# each wire straight, while the router can take a clock wire round the page
# buffers. Such a detour can put a whole leaf past clk_h's window (23 sinks at
# 432 to 442 ps, 112 ps of crossing skew, run full-6), or give a clock pin in
# the pocket between two page buffers a 74.3 ps edge at TT, against the 60 ps
# of sign-off's clocks check.
# Here each leaf is judged on the routed wires:
# - a leaf whose latest sink is later than its clock's window less a margin,
#   or that ends a crossing skewed by more than the limit less a margin,
#   loses buffers from its own delay chain, as long as its earliest sink
#   stays inside the window;
# - where that is not enough for a crossing, the clk_core leaf at the other
#   end gets a delay buffer, as long as it stays inside its window;
# - a register clock pin whose edge is slower than the slew bound gets a
#   BUFx12 of its own beside it, driven from its leaf.
# The changed nets lose their wires here and are routed with the rest of the
# design in the ECO's shift step (see flow/eco.tcl).

# Insertion windows at SS in ps, the same as scripts/clock_report.py's.
set windows {clk_core {300 350} clk_h {360 420} clk_q {360 420}}
# A leaf is trimmed once its latest sink comes within 3 ps of its window's
# end, since the figures of this session match the routed clock report's
# within 1 ps (run full-6). It then aims 10 ps inside, since removing a chain
# buffer changes the route of the net above it. clk_core's crossing registers
# are meant to sit at the late end of its window, so nothing short of the
# trigger moves.
set trigger_ps 3
set margin_ps 10
# The clocks check allows 60 ps at TT, and this session reads a slow pin a
# few ps slower at SS than sign-off at TT (77.0 against 74.3 ps, run full-6).
set slew_bound_ps 55

set block [ord::get_db_block]
set ::eco_clock_nets {}

proc pin_arrival {inst pin_name} {
  set pin [get_pins "[$inst getName]/$pin_name"]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set worst ""
  dict for {clock corners} $times {
    dict for {corner seconds} $corners {
      if {$worst eq "" || $seconds > $worst} { set worst $seconds }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 9021 "no clock arrival at [$inst getName]/$pin_name"
  }
  return [expr {$worst * 1e12}]
}

# The delay buffers between a leaf and its tree buffer that drive nothing else,
# nearest the leaf first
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

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::eco_clock_nets $input
}

# Sinks by leaf, register clock pins only (the SRAM pins have their own taps)
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set leaves {}
dict for {clock pins} $latencies {
  if {![dict exists $windows $clock]} continue
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    if {[string match u_clock_reset.u_divider.* $name]} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set seconds [lindex [dict values $corners] 0]
    dict lappend leaves [$driver getName] [list $iterm [expr {$seconds * 1e12}] $clock $pin]
  }
}

# CROSSINGS
# The crossing skew between clk_core and a divided clock, the divided
# register's insertion less the clk_core register's at SS, may be 80 ps at
# most (the specification's clock targets), which a pair can exceed with both
# registers inside their windows (414 against 326 ps, run full-6). A leaf is
# trimmed, too, where one of its sinks ends a crossing pair skewed by more
# than the limit less the trigger, until the pair is the margin inside.
# The pairs are every register pair that a timed path joins, in both
# directions, as the clock report measures them.
source [file join [file dirname [info script]] crossing_pairs.tcl]
set crossing_limit_ps 80
set sink_of {}
dict for {leaf_name sinks} $leaves {
  foreach sink $sinks {
    lassign $sink iterm latency clock pin
    dict set sink_of [[$iterm getInst] getName] [list $leaf_name $latency $clock]
  }
}
set crossing_need {}
set crossing_pairs {}
set pairs 0
foreach pair [crossing_pairs] {
  set from [lindex $pair 0]
  set registers {}
  foreach pin [lrange $pair 2 3] {
    lappend registers [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  if {![dict exists $sink_of [lindex $registers 0]] || ![dict exists $sink_of [lindex $registers 1]]} continue
  incr pairs
  lassign [expr {$from eq "clk_core" ? $registers : [lreverse $registers]}] core_register divided_register
  lassign [dict get $sink_of $core_register] core_leaf core_latency
  lassign [dict get $sink_of $divided_register] divided_leaf divided_latency
  set skew [expr {$divided_latency - $core_latency}]
  if {$skew <= $crossing_limit_ps - $trigger_ps} continue
  lappend crossing_pairs [list $core_leaf $divided_leaf $skew]
  set need [expr {$skew - ($crossing_limit_ps - $margin_ps)}]
  if {![dict exists $crossing_need $divided_leaf] || $need > [dict get $crossing_need $divided_leaf]} {
    dict set crossing_need $divided_leaf $need
  }
}
puts "ECO clock: $pairs register pairs between clk_core and the divided clocks,\
  [dict size $crossing_need] divided leaves on pairs over [expr {$crossing_limit_ps - $trigger_ps}] ps"

# Every figure is taken before the first edit: once a net changes, its
# extracted wires no longer match it.
set plans {}
set slow_pins {}
dict for {leaf_name sinks} $leaves {
  set clock [lindex $sinks 0 2]
  lassign [dict get $windows $clock] low high
  set times [lmap sink $sinks {lindex $sink 1}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  foreach sink $sinks {
    lassign $sink iterm latency clock pin
    set slew [expr {[get_property $pin slew_max] * [sta::unit_scale time] * 1e12}]
    if {$slew > $slew_bound_ps} {
      lappend slow_pins [list $leaf_name $iterm $pin $clock $slew]
    }
  }
  set need [expr {$latest - ($high - $margin_ps)}]
  if {$latest <= $high - $trigger_ps} {
    set need 0
  }
  if {[dict exists $crossing_need $leaf_name]} {
    set need [expr {max($need, [dict get $crossing_need $leaf_name])}]
  }
  if {$need <= 0} continue
  set delays {}
  if {[string match clkbuf_leaf_* $leaf_name]} {
    foreach inst [own_chain [$block findInst $leaf_name]] {
      lappend delays [list $inst [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]]
    }
  }
  dict set plans $leaf_name [list $clock [llength $sinks] $earliest $latest $need $delays]
}

# LATE LEAVES
set trimmed_by {}
set trimmed 0
set removed 0
set late_left {}
dict for {leaf_name plan} $plans {
  lassign $plan clock count earliest latest need delays
  lassign [dict get $windows $clock] low high
  set room [expr {$earliest - ($low + $margin_ps)}]
  # The smallest buffer that covers what is left, else the largest that fits
  set taken 0.0
  set names {}
  while {$need > 0 && [llength $delays]} {
    set fits [lsort -real -index 1 [lmap entry $delays {
      if {[lindex $entry 1] <= $room} { set entry } else continue
    }]]
    if {![llength $fits]} break
    set choice [lindex $fits end]
    foreach entry $fits {
      if {[lindex $entry 1] >= $need} { set choice $entry; break }
    }
    lassign $choice inst delay
    lappend names [$inst getName]
    set delays [lsearch -all -inline -not -index 0 $delays $inst]
    remove_buffer $inst
    incr removed
    set need [expr {$need - $delay}]
    set room [expr {$room - $delay}]
    set taken [expr {$taken + $delay}]
  }
  dict set trimmed_by $leaf_name $taken
  if {$taken > 0} {
    incr trimmed
    puts [format "ECO clock: %s (%s, %d sinks, %.1f to %.1f ps) loses %s, about %.1f ps" \
      $leaf_name $clock $count $earliest $latest [join $names ", "] $taken]
  }
  if {$need > 0} {
    lappend late_left [format "%s (%s, latest %.1f ps, %.1f ps short of the aim, %d delay buffers of its own left)" \
      $leaf_name $clock $latest $need [llength $delays]]
  }
}
puts "ECO clock: $trimmed leaves trimmed, $removed delay buffers removed"
foreach entry $late_left {
  puts "ECO clock: late leaf left: $entry"
}

# EARLY CLK_CORE CROSSING LEAVES
# Where a divided leaf has no delay buffer of its own left to take, its pair
# is closed from the other end: the clk_core leaf is made later, as long as
# its latest sink stays the trigger inside clk_core's window. The steps are
# the leaf buffer in LVT or RVT in place of SLVT, measured here (the layout of
# the flavors is the same, so the wires stay), or a BUFx2 ahead of the leaf,
# at its delay at a clk_core leaf input in the tree script's last pass (run
# full-6). The smallest step that covers the need is taken, else the largest
# that fits.
set core_need {}
foreach pair $crossing_pairs {
  lassign $pair core_leaf divided_leaf skew
  set taken [expr {[dict exists $trimmed_by $divided_leaf] ? [dict get $trimmed_by $divided_leaf] : 0}]
  set need [expr {$skew - $taken - ($crossing_limit_ps - $margin_ps)}]
  if {$need <= 0} continue
  if {![dict exists $core_need $core_leaf] || $need > [dict get $core_need $core_leaf]} {
    dict set core_need $core_leaf $need
  }
}

proc swap_flavor {inst flavor} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor" name
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL"} {
    utl::error FLW 9022 "no master $name for [$inst getName]"
  }
  $inst swapMaster $target
}

set padded 0
set ::eco_clock_swapped {}
lassign [dict get $windows clk_core] low high
dict for {leaf_name need} $core_need {
  set times [lmap sink [dict get $leaves $leaf_name] {lindex $sink 1}]
  set latest [tcl::mathfunc::max {*}$times]
  set room [expr {$high - $trigger_ps - $latest}]
  if {![string match clkbuf_leaf_* $leaf_name]} {
    puts [format "ECO clock: crossing left: %s (latest %.1f ps) is %.1f ps early and no leaf buffer" \
      $leaf_name $latest $need]
    continue
  }
  set leaf [$block findInst $leaf_name]
  # The timer brings its arrivals up to date before each reading.
  set options {}
  sta::worst_slack_cmd max
  set before [pin_arrival $leaf Y]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$leaf getMaster] getName] -> flavor
  foreach other {L R} {
    if {$other eq $flavor} continue
    swap_flavor $leaf $other
    sta::worst_slack_cmd max
    lappend options [list flavor $other [expr {[pin_arrival $leaf Y] - $before}]]
    swap_flavor $leaf $flavor
  }
  lappend options {pad BUFx2_ASAP7_75t_SL 16.8} {pad BUFx2_ASAP7_75t_L 28.6}
  set choice ""
  foreach option [lsort -real -index 2 $options] {
    if {[lindex $option 2] > $room} continue
    if {$choice eq "" || [lindex $choice 2] < $need} {
      set choice $option
    }
  }
  if {$choice eq ""} {
    puts [format "ECO clock: crossing left: clk_core leaf %s (latest %.1f ps) is %.1f ps early, %.1f ps of room" \
      $leaf_name $latest $need $room]
    continue
  }
  lassign $choice kind cell delay
  if {$kind eq "flavor"} {
    swap_flavor $leaf $cell
    lappend ::eco_clock_swapped $leaf_name
  } else {
    set name "clkleaf_eco_[incr padded]_clk_core"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$leaf findITerm A]
    set leaf_net [$input getNet]
    [$buffer findITerm A] connect $leaf_net
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_clock_nets $leaf_net
    set cell "$cell ahead of it"
  }
  puts [format "ECO clock: clk_core leaf %s (latest %.1f ps, %.1f ps early on a crossing, %.1f ps of room) takes %s %s, about %.1f ps" \
    $leaf_name $latest $need $room $kind $cell $delay]
}
puts "ECO clock: [llength $::eco_clock_swapped] clk_core leaves changed flavor, $padded padded, for crossings"

# SLOW CLOCK EDGES
set cloned 0
foreach entry $slow_pins {
  lassign $entry leaf_name iterm pin clock slew
  set leaf [$block findInst $leaf_name]
  set name "clkbuf_leaf_eco_[incr cloned]_$clock"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set leaf_net [$iterm getNet]
  [$buffer findITerm A] connect $leaf_net
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::eco_clock_nets $leaf_net
  puts [format "ECO clock: %s (%s, %.1f ps edge at SS) gets %s" [get_full_name $pin] $clock $slew $name]
}
puts "ECO clock: $cloned clock pins given a buffer of their own"
