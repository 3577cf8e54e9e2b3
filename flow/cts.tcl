source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION AT SS
# Mean, earliest and latest register latency of a clock in ps, the mean of
# early and late arrival, as the insertion targets are defined. The divider
# flops are the roots of the divided clocks, not sinks of clk_core.
proc slow_insertion {clock} {
  set times {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    if {[string match u_clock_reset.u_divider.* [get_full_name $pin]]} continue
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

# TREE CELLS IN SLVT
# The divided trees start about 190 ps late behind the divider and their
# scan muxes, and their latest sinks must stay within 80 ps of clk_core's
# crossing registers. Their tree buffers are moved to SLVT, so that the root
# padding, not the tree, sets where they land. clk_core's tree goes to SLVT
# too, because in LVT its latest sink lands past its window before any root
# pad (368 to 372 ps after leaf balancing, about 355 ps routed, runs cts-8 and
# full-6). SLVT takes about 32 ps off it (run cts-8).
proc clock_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_cells [$output getNet]]
      }
    }
  }
  return $found
}

set swapped 0
foreach mux {u_mux_c u_mux_h u_mux_q} {
  set root_net [[[$block findInst u_clock_reset.$mux.u_cell] findITerm Y] getNet]
  foreach inst [clock_cells $root_net] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      swap_flavor $inst SL
      incr swapped
    }
  }
}
puts "cts: $swapped tree buffers moved to SLVT"

# LEAF CLUSTERS
# A leaf whose sinks span more than CLOCK_LEAF_SPAN (half perimeter of their
# box) or number more than CLOCK_LEAF_FANOUT is split across its longer side,
# and every leaf buffer is placed at the center of its own sinks. The tree
# builder lets a leaf grow past its cluster diameter and leaves its buffer
# wherever legalization puts it, which can give 177 ps clock edges at TT (20
# sinks over 42 x 23 um driven from one end, run full-4).
set ::leaf_span [expr {$::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron]}]
set ::leaf_fanout $::env(CLOCK_LEAF_FANOUT)

proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $::leaf_fanout && $width + $height <= $::leaf_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

proc center_on_sinks {inst sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set leaves 0
set added 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$sinks eq ""} continue
  incr leaves
  set groups [split_sinks $sinks]
  center_on_sinks $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set name "clkbuf_leaf_split_[incr added]"
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    center_on_sinks $buffer $group
  }
}
estimate_parasitics -placement
puts "cts: $leaves leaf buffers centered, $added added for wide or large leaves"
report_insertion "leaves split"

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

# LEAF INPUTS ACROSS MACROS
# A leaf over 40 um from its tree buffer whose two L-shaped routes both cross
# a macro moves to the tree buffer of its clock, within 60 um and clear of the
# macros, that is closest in arrival. The placement estimate draws such a wire
# straight over the macros, but the route goes round them (43 ps and 135 ps
# slew at SS against 10 ps and 44 ps estimated, run full-5).
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc leg_crosses_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$y1 == $y2} {
      if {$y1 > $bottom && $y1 < $top && max($x1, $x2) > $left && min($x1, $x2) < $right} {
        return 1
      }
    } elseif {$x1 > $left && $x1 < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

proc around_macro {from to} {
  set from_box [$from getBBox]
  set to_box [$to getBBox]
  set x1 [expr {([$from_box xMin] + [$from_box xMax]) / 2}]
  set y1 [expr {([$from_box yMin] + [$from_box yMax]) / 2}]
  set x2 [expr {([$to_box xMin] + [$to_box xMax]) / 2}]
  set y2 [expr {([$to_box yMin] + [$to_box yMax]) / 2}]
  set first [expr {[leg_crosses_macro $x1 $y1 $x2 $y1] || [leg_crosses_macro $x2 $y1 $x2 $y2]}]
  set second [expr {[leg_crosses_macro $x1 $y1 $x1 $y2] || [leg_crosses_macro $x1 $y2 $x2 $y2]}]
  return [expr {$first && $second}]
}

proc distance_um {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc output_arrival {inst clock} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/Y"] vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

set rehung 0
foreach {mux clock} {u_mux_c clk_core u_mux_h clk_h u_mux_q clk_q} {
  set cells [root_buffers [[[$block findInst u_clock_reset.$mux.u_cell] findITerm Y] getNet]]
  set tree {}
  foreach inst $cells {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
      dict set tree $inst [output_arrival $inst $clock]
    }
  }
  foreach leaf $cells {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set input [$leaf findITerm A]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![dict exists $tree $driver] || [distance_um $driver $leaf] <= 40 || ![around_macro $driver $leaf]} continue
    set best ""
    dict for {candidate arrival} $tree {
      if {$candidate eq $driver || [distance_um $candidate $leaf] > 60 || [around_macro $candidate $leaf]} continue
      set gap [expr {abs($arrival - [dict get $tree $driver])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $candidate]
      }
    }
    if {$best eq ""} {
      puts "cts: [$leaf getName] stays on [$driver getName] across a macro, no tree buffer clear of it"
      continue
    }
    $input connect [[[lindex $best 1] findITerm Y] getNet]
    puts [format "cts: %s moved from %s to %s across a macro, %.0f ps apart" \
      [$leaf getName] [$driver getName] [[lindex $best 1] getName] [lindex $best 0]]
    incr rehung
  }
}
estimate_parasitics -placement
puts "cts: $rehung leaves moved off tree buffers across a macro"

# ROOT PADDING
# Buffers go in series between a mux and its tree until the clock's mean,
# earliest or latest sink reaches its aim. The buffers stay beside the mux.
set ::clock_pad_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_fine_pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc pad_root {mux clock statistic target {short 5}} {
  set index [lsearch -exact {mean earliest latest} $statistic]
  set block [ord::get_db_block]
  set inst [$block findInst u_clock_reset.$mux.u_cell]
  lassign [$inst getLocation] x y
  set count 0
  set step 20
  set mean [lindex [slow_insertion $clock] $index]
  while {$mean < $target - $short} {
    if {$count == 12} {
      utl::error FLW 9023 "$clock is still at [format %.0f $mean] ps after 12 pad buffers"
    }
    set pad_cell [expr {$target - $mean < 20 ? $::clock_fine_pad_cell : $::clock_pad_cell}]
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
    set mean [lindex [slow_insertion $clock] $index]
    # A fine pad starts in RVT and moves to faster flavors while it passes
    # the aim by more than 4 ps.
    foreach flavor {L SL} {
      if {$pad_cell ne $::clock_fine_pad_cell || $mean <= $target + 4} break
      swap_flavor $pad $flavor
      estimate_parasitics -placement
      set mean [lindex [slow_insertion $clock] $index]
    }
    set step [expr {$mean - $last}]
  }
  # FINE STEP
  # The smallest pad, a BUFx2 in SLVT, is about 14 ps. The mux itself moves
  # in finer steps: from SLVT to LVT about 4 ps and to RVT about 12 ps at SS
  # (cts-8 tree). It goes to the slowest flavor that stays within 2 ps over
  # the aim.
  set flavor SL
  foreach slower {L R} {
    if {$mean >= $target - 2} break
    swap_flavor $inst $slower
    estimate_parasitics -placement
    set next [lindex [slow_insertion $clock] $index]
    if {$next > $target + 2} {
      swap_flavor $inst $flavor
      estimate_parasitics -placement
      break
    }
    set flavor $slower
    set mean $next
  }
  puts [format "cts: %s padded with %d buffers, mux in %s, %s sink at %.0f ps" \
    $clock $count [[$inst getMaster] getName] $statistic $mean]
}


# LEAF BALANCING
# A sink group that starts further ahead of its clock's latest sink than the
# clock's window gets delay buffers in series, ahead of the root padding. The
# tree builder balances gated against free branches only coarsely (a gated
# clk_q tree 60 ps ahead of the ungated leaves, run full-1). A leaf buffer or
# clock gate that drives only sinks is delayed at its clock input. Sinks hung
# on a buffer that also drives the tree get a chain of their own.
#
# The windows split the 80 ps crossing budget between the gap and the two
# clocks' spreads. clk_core registers that exchange data with a divided clock are held within
# 12 ps of clk_core's latest sink, the rest of clk_core within 30 ps and each
# divided clock within 20 ps. The latest sink is taken once, before any
# chain, and no chain may put a group more than 5 ps past it, because chains
# that overshoot a reference read again on every pass drag it along (clk_core
# spread from 373 to 459 ps, run cts-3). The buffer's delay is measured again
# after each pass.
#
# A BUFx4 at a leaf input takes 26 to 35 ps, more than the 17 ps between a
# crossing group's floor and 5 ps past the latest sink. The BUFx4 chain stops
# short and one BUFx2 makes up the rest, so that a leaf that one more BUFx4
# would push past the limit still reaches its floor. The BUFx2 starts from
# its delay at a clk_core leaf input, 9 ps in SLVT and 16 ps in LVT (run
# full-5), and is measured again after each pass.
#
# Each pass is legalized before it is measured, because moving the stacked
# chain buffers reshapes tree buffer nets with branches of 60 to 80 um and
# shifts their sinks.
set ::leaf_windows {clk_core 30 clk_h 20 clk_q 20}
set ::crossing_window 12
set ::fine_pad_steps {BUFx2_ASAP7_75t_SL 9 BUFx2_ASAP7_75t_L 16}

# Registers at either end of a crossing pair, as the clock report finds them
source [file join [file dirname [info script]] crossing_pairs.tcl]
proc crossing_registers {} {
  set found {}
  foreach pair [crossing_pairs] {
    foreach pin [lrange $pair 2 3] {
      dict set found [regsub {/[^/]*$} [get_full_name $pin] ""] 1
    }
  }
  return $found
}
set ::crossing_registers [crossing_registers]
puts "cts: [dict size $::crossing_registers] registers on paths between clk_core and a divided clock"

proc sink_groups {clock} {
  set groups {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match u_clock_reset.u_divider.* [[$iterm getInst] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set register [regsub {/[^/]*$} [get_full_name $pin] ""]
    set window [dict get $::leaf_windows $clock]
    if {$clock eq "clk_core" && [dict exists $::crossing_registers $register]} {
      set window $::crossing_window
    }
    dict lappend groups [$driver getInst] [list $iterm [expr {[dict get $corners slow] * 1e12}] $window]
  }
  return $groups
}

proc insert_pad_chain {net loads count anchor name {location ""} {cell ""}} {
  set block [ord::get_db_block]
  lassign [$anchor getLocation] x y
  if {$location ne ""} {
    lassign $location x y
  }
  if {$cell eq ""} {
    set cell $::clock_pad_cell
  }
  set width [$cell getWidth]
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $cell "${name}_$index"]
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

# Delay of one chain buffer, measured on the buffers just inserted
proc pad_step {clock pads} {
  set delays {}
  foreach pad [lrange $pads 0 59] {
    set input [::clock_arrival::at_vertex [lindex [[get_pins $pad/A] vertices] 0] rise 1]
    set output [::clock_arrival::at_vertex [lindex [[get_pins $pad/Y] vertices] 0] rise 1]
    if {[dict exists $input $clock slow] && [dict exists $output $clock slow]} {
      lappend delays [expr {([dict get $output $clock slow] - [dict get $input $clock slow]) * 1e12}]
    }
  }
  if {$delays eq ""} {
    utl::error FLW 9026 "no $clock arrival at the new delay chains"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc balance_leaves {clock} {
  # The first pass counts 28 ps a buffer, which errs on the short side.
  set step 28
  set fine_steps $::fine_pad_steps
  set padded 0
  set fine_count 0
  set latest ""
  set pads {}
  set fine_pads {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set groups [sink_groups $clock]
    if {$pads ne ""} {
      set step [pad_step $clock $pads]
      set pads {}
    }
    dict for {cell names} $fine_pads {
      dict set fine_steps $cell [pad_step $clock $names]
    }
    set fine_pads {}
    if {$latest eq ""} {
      set latest 0
      dict for {driver sinks} $groups {
        foreach sink $sinks {
          set latest [expr {max($latest, [lindex $sink 1])}]
        }
      }
    }
    dict for {driver sinks} $groups {
      set leaf [expr {[string match clkbuf_leaf_* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]}]
      set chained {}
      foreach sink $sinks {
        if {$leaf || [lindex $sink 1] < $latest - [lindex $sink 2]} {
          lappend chained $sink
        }
      }
      if {$chained eq ""} continue
      set deficit [tcl::mathfunc::max {*}[lmap sink $chained {expr {$latest - [lindex $sink 2] - [lindex $sink 1]}}]]
      if {$deficit <= 0} continue
      set room [expr {$latest + 5 - [tcl::mathfunc::max {*}[lmap sink $chained {lindex $sink 1}]]}]
      set count [expr {max(0, min(int(floor($deficit / $step)), int(floor($room / $step))))}]
      set rest [expr {$deficit - $count * $step}]
      set rest_room [expr {$room - $count * $step}]

      # Shortest BUFx2 that covers the rest, else another BUFx4, else the
      # longest BUFx2 that fits
      set fine ""
      if {$rest > 0} {
        dict for {cell delay} $fine_steps {
          if {$delay >= $rest && $delay <= $rest_room && ($fine eq "" || $delay < [dict get $fine_steps $fine])} {
            set fine $cell
          }
        }
        if {$fine eq "" && $step <= $rest_room} {
          incr count
        } elseif {$fine eq ""} {
          dict for {cell delay} $fine_steps {
            if {$delay <= $rest_room && ($fine eq "" || $delay > [dict get $fine_steps $fine])} {
              set fine $cell
            }
          }
        }
      }
      if {$count == 0 && $fine eq ""} continue

      set name "clkleaf_${clock}_${pass}_[incr padded]"
      set coarse_width [$::clock_pad_cell getWidth]
      if {$leaf} {
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        lassign [$driver getLocation] x y
        if {$count > 0} {
          insert_pad_chain [$input getNet] [list $input] $count $driver $name
        }
        if {$fine ne ""} {
          insert_pad_chain [$input getNet] [list $input] 1 $driver ${name}_fine \
            [list [expr {$x - $count * $coarse_width}] $y] [[ord::get_db] findMaster $fine]
        }
      } else {
        # The chain stands beside its sinks, so that it drives their wires
        # and the tree buffer only the chain's input.
        set x_sum 0
        set y_sum 0
        foreach sink $chained {
          lassign [[[lindex $sink 0] getInst] getLocation] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
        }
        set x [expr {$x_sum / [llength $chained]}]
        set y [expr {$y_sum / [llength $chained]}]
        set loads [lmap sink $chained {lindex $sink 0}]
        if {$count > 0} {
          insert_pad_chain [[lindex $chained 0 0] getNet] $loads $count $driver $name [list $x $y]
        }
        if {$fine ne ""} {
          insert_pad_chain [[lindex $chained 0 0] getNet] $loads 1 $driver ${name}_fine \
            [list [expr {$x - $count * $coarse_width}] $y] [[ord::get_db] findMaster $fine]
        }
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend pads ${name}_$index
      }
      if {$fine ne ""} {
        dict lappend fine_pads $fine ${name}_fine_0
        incr fine_count
      }
    }
    if {$pads eq "" && $fine_pads eq ""} break
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %s leaves balanced with %d delay chains, %.1f ps a buffer, %d with a BUFx2 (%s)" \
    $clock $padded $step $fine_count [join [lmap {cell delay} $fine_steps {format "%s %.1f ps" $cell $delay}] ", "]]
}

foreach clock {clk_core clk_h clk_q} {
  balance_leaves $clock
}
report_insertion "leaves balanced"

# clk_core's latest sink aims at 360 ps, about 343 ps routed, and each
# divided clock's earliest at 364 to 366 ps routed, which puts the crossing
# registers at the facing ends of their windows. The aims are in the flow's
# estimate, which reads the latest clk_core sink 17 to 24 ps late against
# routed wires, the earliest clk_h sink 2 ps early and the earliest clk_q sink
# 4 ps late (runs full-4 and full-5). A BUFx4 pad is about 24 ps, so the last
# 20 ps are made up with a BUFx2. Even an SLVT BUFx2 adds 14 ps, which leaves
# clk_core 38 ps of spread in its 50 ps window (runs cts-7 and cts-8), so
# clk_core pads only while it is more than 10 ps short and takes the rest
# with the mux's flavor.
pad_root u_mux_c clk_core latest 360 10
pad_root u_mux_h clk_h earliest 364
pad_root u_mux_q clk_q earliest 368

# SHIFT-MODE ROOTS
# The scan_clk input of each divided mux is delayed by the functional
# difference between its root and clk_core's. In shift mode scan_clk reaches
# those muxes without the divider flop, so their trees would run about 50 ps
# earlier against clk_core than in functional mode and miss hold from clk_q
# flops into the page buffers (-13 ps at FF, run full-1).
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
# whose arrival, plus the new buffer and its wire to the pin, is closest to
# its aim. The page buffers take write data straight from the storage flops of
# the clk_q fill FIFOs, so they are clk_core crossing registers and aim 6 ps
# ahead of clk_core's latest sink. The descriptor caches are clocked with the
# clk_h flops. No macro hangs straight on a leaf, because its pin and wire
# slow that leaf's clock edges to 100 ps at TT against 60 ps allowed (run
# full-1).
#
# The macro pin's 25 fF and up to 60 um of wire make the driver far slower
# than a buffer in the tree, and the estimate of such a wire misses by up to
# 37 ps, since the pin's load sits at the far end (run full-5). A second
# BUFx12 therefore stands beside each macro pin, so that the long wire
# carries only a buffer input, which the estimate follows within a few ps.
# The first choice uses 35 ps plus 0.4 ps/um. The taps are then chosen again
# from each pin's estimated arrival, taking the latest tap that does not pass
# the aim, and BUFx2 buffers ahead of the driver make up what is left, since
# tree buffers are 40 ps or more apart in arrival.
set sram_driver_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::sram_wire_rate 0.4
set tree_pins {}
foreach {mux clock} {u_mux_c clk_core u_mux_h clk_h} {
  set root_net [[$block findInst u_clock_reset.$mux.u_cell] findITerm Y]
  foreach inst [root_buffers [$root_net getNet]] {
    if {[string match clkpad_* [$inst getName]] || [string match clkleaf_* [$inst getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/Y"] vertices] 0] rise 1]
    lappend tree_pins [list $clock $inst [expr {[dict get $times $clock slow] * 1e12}]]
  }
}

proc choose_tap {tree_pins clock pin_box base aim} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach reach {60 120 240} {
    foreach candidate $tree_pins {
      lassign $candidate tree_clock inst arrival
      if {$tree_clock ne $clock} continue
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($micron)}]
      if {$distance > $reach} continue
      # A pin may be delayed later, not hurried, so late taps rank last.
      set early [expr {$aim - ($arrival + $base + $::sram_wire_rate * $distance)}]
      set miss [expr {$early >= -5 ? $early : 1000 - $early}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $inst $arrival $distance]
      }
    }
    # A wider reach is searched while every tap in this one is late.
    if {$best ne "" && [lindex $best 0] < 1000} break
  }
  return $best
}

proc place_beside {driver inst} {
  lassign [$inst getLocation] x y
  $driver setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
}

set taps {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set macro [$block findInst $name]
  set clock [expr {[string match *u_page_buffer* $name] ? "clk_core" : "clk_h"}]
  if {$clock eq "clk_core"} {
    set aim [expr {[lindex [slow_insertion $clock] 2] - 6}]
  } else {
    set aim [lindex [slow_insertion $clock] 0]
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set best [choose_tap $tree_pins $clock $pin_box 35 $aim]
  if {$best eq ""} {
    utl::error FLW 9024 "no $clock tree buffer for the clock pin of $name"
  }
  lassign $best miss inst arrival distance
  set driver [odb::dbInst_create $block $sram_driver_cell "clksram_[llength [$block getInsts]]"]
  set driver_net [odb::dbNet_create $block "[$driver getName]_net"]
  $driver_net setSigType CLOCK
  [$driver findITerm A] connect [[$inst findITerm Y] getNet]
  [$driver findITerm Y] connect $driver_net
  set repeater [odb::dbInst_create $block $sram_driver_cell "[$driver getName]_pin"]
  set pin_net [odb::dbNet_create $block "[$driver getName]_pin_net"]
  $pin_net setSigType CLOCK
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm Y] connect $pin_net
  [$macro findITerm clk] connect $pin_net
  $repeater setLocation [expr {[$pin_box xMin] - [$sram_driver_cell getWidth]}] [$pin_box yMin]
  $repeater setPlacementStatus PLACED
  place_beside $driver $inst
  dict set taps $name [list $clock $aim $pin_box $driver $inst $arrival $distance]
}
estimate_parasitics -placement

proc macro_arrival {name clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise 1]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  dict for {name tap} $taps {
    lassign $tap clock aim pin_box driver inst arrival distance
    set measured [macro_arrival $name $clock]
    if {abs($measured - $aim) <= 5} continue
    set base [expr {$measured - $arrival - $::sram_wire_rate * $distance}]
    lassign [choose_tap $tree_pins $clock $pin_box $base $aim] miss next next_arrival next_distance
    if {$next eq $inst} continue
    [$driver findITerm A] connect [[$next findITerm Y] getNet]
    place_beside $driver $next
    dict set taps $name [list $clock $aim $pin_box $driver $next $next_arrival $next_distance]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

set sram_pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set sram_pads 0
for {set pass 0} {$pass < 2} {incr pass} {
  set changed 0
  dict for {name tap} $taps {
    lassign $tap clock aim pin_box driver inst arrival distance
    set count [expr {int(round(($aim - [macro_arrival $name $clock]) / 16.0))}]
    if {$count <= 0} continue
    set input [$driver findITerm A]
    insert_pad_chain [$input getNet] [list $input] $count $driver clksrampad_${pass}_[incr sram_pads] "" $sram_pad_cell
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}

dict for {name tap} $taps {
  lassign $tap clock aim pin_box driver inst arrival distance
  puts [format "cts: %s on %s (%.0f ps at the buffer, %.0f um), pin at %.0f ps, aim %.0f ps" \
    $name [$inst getName] $arrival $distance [macro_arrival $name $clock] $aim]
}

detailed_placement
estimate_parasitics -placement
report_insertion "tree done"
