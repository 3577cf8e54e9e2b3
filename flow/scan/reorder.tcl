# Each chain keeps its flops and is reordered once the tree is built: the
# flops of one clock leaf follow each other, latest arrival first, and the
# leaves come in the order in which the chain first reached them. A shift hop
# then runs from a later flop to an earlier one, except where the chain passes
# to the next leaf. Chains stitched by location alone cross leaves on most
# hops, and the tree's skew between leaves sets their hold need.
set reorder_block [ord::get_db_block]

# The one scan input that a net reaches, through buffers.
proc reorder_scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc reorder_reaches {net target} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {$iterm eq $target} {
        return 1
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return 0
}

proc reorder_feeds_synchronizer {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc reorder_arrival {inst} {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set values {}
  dict for {clock corners} $times {
    if {[dict exists $corners fast]} {
      lappend values [dict get $corners fast]
    }
  }
  if {![llength $values]} {
    utl::error FLW 9040 "scan reorder: no clock arrival at [$inst getName]"
  }
  return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Link length (um) and the hops whose capture flop is clocked later than
# their launch flop, with the sum of those differences (ps).
proc reorder_figures {run} {
  set length 0.0
  set late 0
  set lateness 0.0
  for {set i 1} {$i < [llength $run]} {incr i} {
    lassign [lindex $run [expr {$i - 1}]] launch launch_time
    lassign [lindex $run $i] capture capture_time
    lassign [reorder_center $launch] x1 y1
    lassign [reorder_center $capture] x2 y2
    set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$capture_time > $launch_time + 1.0} {
      incr late
      set lateness [expr {$lateness + $capture_time - $launch_time}]
    }
  }
  return [list $length $late $lateness]
}

proc reorder_remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [$net getBTermCount]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# CHAINS AS STITCHED
sta::worst_slack_cmd max
set chain_count 0
while {[$reorder_block findNet "scan_in_buffered_$chain_count"] ne "NULL"} {
  incr chain_count
}
if {!$chain_count} {
  utl::error FLW 9041 "scan reorder: no chain starts at a scan_in buffer"
}
set map_file $::env(RESULTS_DIR)/scan_chains.tsv
set map [open $map_file r]
gets $map
while {[gets $map line] >= 0} {
  set fields [split $line \t]
  set chain_domain([lindex $fields 0]) [lindex $fields 3]
}
close $map
set totals {0.0 0 0.0 0.0 0 0.0}
set map [open $map_file.new w]
puts $map "chain\tscan_in\tscan_out\tclock\tposition\tinstance\toutput\tinverting"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists chain_domain($chain)]} {
    utl::error FLW 9047 "scan reorder: chain $chain is not in $map_file"
  }
  set out_buffer [$reorder_block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL"} {
    utl::error FLW 9042 "scan reorder: chain $chain has no scan_out buffer"
  }
  set net [$reorder_block findNet "scan_in_buffered_$chain"]
  set run {}
  set seen [dict create]
  while {1} {
    set loads [reorder_scan_load $net]
    if {[llength $loads] > 1} {
      utl::error FLW 9043 "scan reorder: [$net getName] reaches [llength $loads] scan inputs"
    }
    if {![llength $loads]} break
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 9044 "scan reorder: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend run [list $inst [reorder_arrival $inst]]
    set net [[$inst findITerm QN] getNet]
  }
  set last [lindex $run end 0]
  if {![llength $run] || ![reorder_reaches [[$last findITerm QN] getNet] [$out_buffer findITerm A]]} {
    utl::error FLW 9045 "scan reorder: chain $chain ends after [llength $run] flops at [$last getName]\
      ([[[$last findITerm QN] getNet] getName]), not at its scan_out buffer ([[[$out_buffer findITerm A] getNet] getName])"
  }

  # NEW ORDER
  set leaves {}
  foreach item $run {
    set leaf [[[[lindex $item 0] findITerm CLK] getNet] getName]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf {}
    }
    dict lappend leaves $leaf $item
  }
  set ordered {}
  dict for {leaf items} $leaves {
    lappend ordered {*}[lsort -real -decreasing -index 1 $items]
  }
  # No chain ends on a flop that feeds a synchronizer.
  for {set moved 0} {$moved < [llength $ordered] && [reorder_feeds_synchronizer [lindex $ordered end 0]]} {incr moved} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }
  if {[reorder_feeds_synchronizer [lindex $ordered end 0]]} {
    utl::error FLW 9046 "scan reorder: chain $chain can only end on a flop that feeds a synchronizer"
  }

  # RESTITCH
  set previous [$reorder_block findNet "scan_in_buffered_$chain"]
  set dropped {}
  set position 0
  foreach item $ordered {
    set inst [lindex $item 0]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend dropped $old
    }
    set previous [[$inst findITerm QN] getNet]
    puts $map "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$chain_domain($chain)\t$position\t[string map {\\ {}} [$inst getName]]\tQN\t1"
    incr position
  }
  set out_input [$out_buffer findITerm A]
  set old [$out_input getNet]
  if {$old ne $previous} {
    $out_input disconnect
    $out_input connect $previous
    lappend dropped $old
  }
  foreach net $dropped {
    reorder_remove_unloaded $net
  }

  lassign [reorder_figures $run] length late lateness
  lassign [reorder_figures $ordered] new_length new_late new_lateness
  puts [format "scan reorder: chain %d, %d flops on %d leaves: links %.0f to %.0f um,\
    hops into a later flop %d to %d (%.0f to %.0f ps in all)" $chain [llength $run] [dict size $leaves] \
    $length $new_length $late $new_late $lateness $new_lateness]
  set totals [list [expr {[lindex $totals 0] + $length}] [expr {[lindex $totals 1] + $late}] \
    [expr {[lindex $totals 2] + $lateness}] [expr {[lindex $totals 3] + $new_length}] \
    [expr {[lindex $totals 4] + $new_late}] [expr {[lindex $totals 5] + $new_lateness}]]
}
close $map
file rename -force $map_file.new $map_file
puts [format "scan reorder: %d chains, links %.0f to %.0f um, hops into a later flop %d to %d" \
  $chain_count [lindex $totals 0] [lindex $totals 3] [lindex $totals 1] [lindex $totals 4]]
