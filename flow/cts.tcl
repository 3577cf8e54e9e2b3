source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION AT SS
# Mean, earliest and latest register latency of a clock in ps, the mean of
# early and late arrival, as the insertion targets are defined.
proc slow_insertion {clock} {
  set times {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_insertion {label} {
  foreach clock {clk_core clk_h clk_q} {
    lassign [slow_insertion $clock] mean low high
    puts [format "%s: %s insertion %.0f ps, %.0f to %.0f ps, skew %.0f ps" \
      $label $clock $mean $low $high [expr {$high - $low}]]
  }
}

report_insertion "tree as built"

# CLOCK ROOT
# The port net feeds only clk_core's mux and the divider flops. The tree
# builder treats the mux as a macro with the whole clk_c tree as its
# insertion delay and delays the divider flops by as much, which puts the
# divided clocks a full tree late. Every buffer between the port and those
# three pins is removed.
proc root_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend found $inst
    lappend found {*}[root_buffers $output]
  }
  return $found
}

set port_net [$block findNet clk_core]
set root_sinks {}
set buffers [root_buffers $port_net]
foreach inst $buffers {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend root_sinks $iterm
    }
  }
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
# One buffer stays at the port, since sign-off wants a buffer between every
# port and its logic.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkroot_port_buffer]
set root_net [odb::dbNet_create $block clkroot_port_net]
$root_net setSigType CLOCK
foreach iterm $root_sinks {
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
lassign [dict get $::clock_root_locations u_clock_reset.u_mux_c.u_cell] x y
$port_buffer setLocation [expr {$x - [[$port_buffer getMaster] getWidth]}] $y
$port_buffer setPlacementStatus PLACED
puts "cts: [llength $buffers] buffers removed between clk_core and [llength $root_sinks] root pins, one port buffer added"

# The muxes and divider flops go back beside the clock pin, and the first
# buffer of each tree goes with its mux to drive the trunk.
dict for {name location} $::clock_root_locations {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  if {![string match *u_mux_* $name]} continue
  set offset [[$inst getMaster] getWidth]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
    $load setLocation [expr {[lindex $location 0] + $offset}] [lindex $location 1]
    set offset [expr {$offset + [[$load getMaster] getWidth]}]
  }
}
estimate_parasitics -placement
report_insertion "root rebuilt"

# ROOT PADDING
# Buffers go in series between a mux and its tree until the clock's mean
# insertion reaches its aim. The buffers stay beside the mux.
set ::clock_pad_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_fine_pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc pad_root {mux clock target} {
  set block [ord::get_db_block]
  set inst [$block findInst u_clock_reset.$mux.u_cell]
  lassign [$inst getLocation] x y
  set count 0
  set step 20
  lassign [slow_insertion $clock] mean
  while {$mean < $target - 5} {
    if {$count == 12} {
      utl::error FLW 9023 "$clock is still at [format %.0f $mean] ps after 12 pad buffers"
    }
    set pad_cell [expr {$target - $mean < 15 ? $::clock_fine_pad_cell : $::clock_pad_cell}]
    set net [[$inst findITerm Y] getNet]
    set name "clkpad_${count}_$clock"
    set pad [odb::dbInst_create $block $pad_cell $name]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $pad_net
      }
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation [expr {$x - ($count + 1) * [$pad_cell getWidth]}] $y
    $pad setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set last $mean
    lassign [slow_insertion $clock] mean
    set step [expr {$mean - $last}]
  }
  puts [format "cts: %s padded with %d buffers to %.0f ps" $clock $count $mean]
}


# LEAF BALANCING
# The tree builder balances gated against free branches coarsely. In run
# full-1 channel 3's gated clk_q tree came out 60 ps ahead of the ungated
# clk_q leaves in the north, for 101 ps of routed clk_q skew, and crossing
# skew reached 98 ps. A sink group that starts more than 40 ps ahead of its
# clock's latest sink gets delay buffers in series, ahead of the root padding.
# With each clock inside 40 ps, the padded means of 340 and 375 ps leave
# about 75 ps between the earliest clk_core and the latest divided sink. A
# leaf buffer or clock gate that drives only sinks is delayed at its clock
# input. Sinks hung on a buffer that also drives the tree get a chain of
# their own.
set ::leaf_window 40
proc sink_groups {clock} {
  set groups {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match u_clock_reset.u_divider.* [[$iterm getInst] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [$driver getInst] [list $iterm [expr {[dict get $corners slow] * 1e12}]]
  }
  return $groups
}

proc insert_pad_chain {net loads count anchor name {location ""}} {
  set block [ord::get_db_block]
  lassign [$anchor getLocation] x y
  if {$location ne ""} {
    lassign $location x y
  }
  set width [$::clock_pad_cell getWidth]
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $::clock_pad_cell "${name}_$index"]
    set pad_net [odb::dbNet_create $block "${name}_${index}_net"]
    $pad_net setSigType CLOCK
    foreach iterm $loads {
      $iterm connect $pad_net
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation [expr {$x - ($index + 1) * $width}] $y
    $pad setPlacementStatus PLACED
    set loads [list [$pad findITerm A]]
  }
}

proc balance_leaves {clock} {
  set step 18
  set padded 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set groups [sink_groups $clock]
    set latest 0
    dict for {driver sinks} $groups {
      foreach sink $sinks {
        set latest [expr {max($latest, [lindex $sink 1])}]
      }
    }
    set changed 0
    dict for {driver sinks} $groups {
      set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
      set deficit [expr {$latest - $::leaf_window - $earliest}]
      if {$deficit <= 0} continue
      set count [expr {int(ceil($deficit / $step))}]
      set name "clkleaf_${clock}_${pass}_[incr padded]"
      set output [[lindex $sinks 0 0] getNet]
      if {[string match clkbuf_leaf_* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]} {
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        insert_pad_chain [$input getNet] [list $input] $count $driver $name
      } else {
        # The chain stands beside its sinks, so that it drives their wires
        # and the tree buffer only the chain's input.
        set loads {}
        set x_sum 0
        set y_sum 0
        foreach sink $sinks {
          if {[lindex $sink 1] < $latest - $::leaf_window} {
            lappend loads [lindex $sink 0]
            lassign [[[lindex $sink 0] getInst] getLocation] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
          }
        }
        set location [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
        insert_pad_chain $output $loads $count $driver $name $location
      }
      set changed 1
    }
    if {!$changed} break
    estimate_parasitics -placement
    set step [expr {$step * 0.8}]
  }
  puts "cts: $clock leaves balanced with $padded delay chains"
}

foreach clock {clk_core clk_h clk_q} {
  balance_leaves $clock
}
report_insertion "leaves balanced"

# The aims are in the flow's estimate. In runs full-1 and full-2 the routed
# clk_core came out 21 ps under that estimate and the divided clocks 2 to 4 ps
# under it, so the aims are 360 ps for clk_core and 372 ps for the divided
# clocks, for about 340 and 370 ps routed. A BUFx4 pad is about 20 ps, so the
# last few ps are made up with a BUFx2.
pad_root u_mux_c clk_core 360
pad_root u_mux_h clk_h 372
pad_root u_mux_q clk_q 372

# SHIFT-MODE ROOTS
# In shift mode scan_clk reaches the divided clocks' muxes without the divider
# flop, so those trees ran about 50 ps earlier against clk_core than in
# functional mode, and hold from clk_q flops into the page buffers failed
# there (run full-1, -13 ps at FF). The scan_clk input of each divided mux is
# delayed by the functional difference between its root and clk_core's.
proc root_arrival {mux clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins u_clock_reset.$mux.u_cell/Y] vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}
set core_root [root_arrival u_mux_c clk_core]
foreach {mux clock} {u_mux_h clk_h u_mux_q clk_q} {
  set difference [expr {[root_arrival $mux $clock] - $core_root}]
  set count [expr {max(0, int(round($difference / 18.0)))}]
  if {$count > 6} {
    utl::error FLW 9025 "$clock root is [format %.0f $difference] ps behind clk_core's"
  }
  set mux_inst [$block findInst u_clock_reset.$mux.u_cell]
  set scan_pin [$mux_inst findITerm B1]
  if {$count > 0} {
    insert_pad_chain [$scan_pin getNet] [list $scan_pin] $count $mux_inst clkscan_$clock
  }
  puts [format "cts: %s root %.0f ps behind clk_core's, %d buffers on its scan_clk input" $clock $difference $count]
}

# SRAM CLOCK TAPS
# Each macro clock pin gets a BUFx12 of its own beside the ungated tree buffer
# nearby whose arrival, plus the new buffer's, is closest to its aim. The page
# buffers aim 20 ps ahead of the clk_core flops, which covers part of their
# 50 ps hold without leaving the clk_core window. The descriptor caches are
# clocked with the clk_h flops. Hung straight on a leaf, a macro's pin and
# wire slowed that leaf's clock edges to 100 ps at TT (run full-1), against
# 60 ps allowed.
set sram_driver_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_driver_delay 15
set tree_pins {}
foreach {mux clock} {u_mux_c clk_core u_mux_h clk_h} {
  set root_net [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]
  foreach inst [root_buffers [$root_net getNet]] {
    if {[string match clkpad_* [$inst getName]] || [string match clkleaf_* [$inst getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/Y"] vertices] 0] rise 1]
    lappend tree_pins [list $clock $inst [expr {[dict get $times $clock slow] * 1e12}]]
  }
}

set micron [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set macro [$block findInst $name]
  set clock [expr {[string match *u_page_buffer* $name] ? "clk_core" : "clk_h"}]
  set early [expr {$clock eq "clk_core" ? 20 : 0}]
  set aim [expr {[lindex [slow_insertion $clock] 0] - $early}]
  set pin_box [[$macro findITerm clk] getBBox]
  set best ""
  foreach reach {60 120 240} {
    foreach candidate $tree_pins {
      lassign $candidate tree_clock inst arrival
      if {$tree_clock ne $clock} continue
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($micron)}]
      if {$distance > $reach} continue
      set miss [expr {abs($arrival + $sram_driver_delay - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $inst $arrival $distance]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 9024 "no $clock tree buffer for the clock pin of $name"
  }
  lassign $best miss inst arrival distance
  set driver [odb::dbInst_create $block $sram_driver_cell "clksram_[llength [$block getInsts]]"]
  set driver_net [odb::dbNet_create $block "[$driver getName]_net"]
  $driver_net setSigType CLOCK
  [$driver findITerm A] connect [[$inst findITerm Y] getNet]
  [$driver findITerm Y] connect $driver_net
  [$macro findITerm clk] connect $driver_net
  lassign [$inst getLocation] x y
  $driver setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
  puts [format "cts: %s on %s (%.0f ps at the buffer, aim %.0f ps, %.0f um)" \
    $name [$inst getName] $arrival $aim $distance]
}
estimate_parasitics -placement

report_insertion "tree done"
