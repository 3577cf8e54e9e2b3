set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

# The clock of a flop is the net behind its buffers, inverters and clock gates,
# with the number of inversions on the way.
proc ::scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[regexp {^INV} $master]} {
      set iterm [[$driver getInst] findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      return [list [$net getName] $inverted]
    }
  }
  return ""
}

proc ::scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# Only tie cells and buffers may drive a scan output before stitching.
proc ::scan_remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      utl::error FLW 911 "scan stitch: [$net getName] is driven by [$inst getName] ($master)"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[$input getBTermCount] == 0 && [llength [$input getITerms]] == 1} {
        scan_remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc ::scan_place_at_pin {inst bterm} {
  set core [$::scan_block getCoreArea]
  set x [$core xMin]
  set y [$core yMin]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CHAIN PORTS
set chain_count 0
while {[$::scan_block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$::scan_block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"
    || [$::scan_block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  utl::error FLW 912 "scan stitch: scan_in and scan_out do not have the same width ($chain_count)"
}

# FLOPS BY CLOCK
set tie_net [$::scan_block findNet scan_si_low]
if {$tie_net eq "NULL"} {
  utl::error FLW 913 "scan stitch: net scan_si_low is missing, so the flops were not swapped"
}
set domains {}
foreach inst [$::scan_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 914 "scan stitch: [$inst getName] is not placed"
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 915 "scan stitch: no clock reaches [$inst getName]"
  }
  set domain [lindex $root 0]
  if {[lindex $root 1]} {
    append domain " inverted"
  }
  lappend members($domain) $inst
  if {$domain ni $domains} {
    lappend domains $domain
  }
}
set domains [lsort $domains]
if {[llength $domains] == 0 || [llength $domains] > $chain_count} {
  utl::error FLW 916 "scan stitch: [llength $domains] clock domains for $chain_count chains"
}

# CHAINS PER DOMAIN
# Each further chain goes to the domain whose chains are longest, so chain
# lengths end up proportional to the flop counts.
foreach domain $domains {
  set chains($domain) 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set best ""
  foreach domain $domains {
    set length [expr {double([llength $members($domain)]) / $chains($domain)}]
    if {$chains($domain) < [llength $members($domain)] && ($best eq "" || $length > $best_length)} {
      set best $domain
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 917 "scan stitch: fewer flops than chains"
  }
  incr chains($best)
}

# ORDER BY LOCATION
# A serpentine over horizontal bands, each band about sqrt(3 * area / flops)
# high, which keeps the sum of link lengths near its minimum for a uniform
# spread. The domain's list is then cut into equal runs.
set row_height [[[lindex [$::scan_block getRows] 0] getSite] getHeight]
set chain_lists {}
set chain_domains {}
foreach domain $domains {
  set points {}
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach inst $members($domain) {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $inst $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set band [expr {max($row_height, sqrt(3.0 * $area / [llength $points]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set index [expr {int(($y - $y_low) / $band)}]
    set along [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains($domain)} {incr chain} {
    set first [expr {$chain * $count / $chains($domain)}]
    set last [expr {($chain + 1) * $count / $chains($domain) - 1}]
    set run {}
    foreach item [lrange $ordered $first $last] {
      lappend run [lindex $item 2]
    }
    lappend chain_lists $run
    lappend chain_domains $domain
  }
}

# A flop that feeds a flop outside the chains (a synchronizer stage) is never
# the last of a chain, so the scan output adds no load inside a synchronizer.
proc ::scan_feeds_left_out {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# STITCH
set map_file $::env(RESULTS_DIR)/scan_chains.tsv
set map [open $map_file w]
puts $map "chain\tscan_in\tscan_out\tclock\tposition\tinstance\toutput\tinverting"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set run [lindex $chain_lists $chain]
  set domain [lindex $chain_domains $chain]
  for {set moved [expr {[llength $run] - 1}]} {$moved > 0 && [scan_feeds_left_out [lindex $run end]]} {incr moved -1} {
    set run [linsert [lrange $run 0 end-1] end-1 [lindex $run end]]
  }
  if {[scan_feeds_left_out [lindex $run end]]} {
    utl::error FLW 918 "scan stitch: chain $chain can only end on a flop that feeds a synchronizer"
  }

  # Port buffers
  # Port buffering runs before the chains exist, so each scan port gets its
  # buffer here, placed at the pin for legalization to settle.
  regexp {_ASAP7_75t_\w+$} [[[lindex $run end] getMaster] getName] vt
  set buffer_master [$::scan_db findMaster BUFx2$vt]
  set in_port [$::scan_block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $::scan_block "scan_in_net_$chain"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $::scan_block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $::scan_block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $previous
  scan_place_at_pin $buffer $in_port

  set position 0
  foreach inst $run {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_net_of [$inst findITerm QN] "scan_link_${chain}_$position"]
    set name [string map {\\ {}} [$inst getName]]
    puts $map "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$domain\t$position\t$name\tQN\t1"
    incr position
  }

  set out_port [$::scan_block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $::scan_block "scan_out_net_$chain"]
    $out_port connect $out_net
  }
  set loads 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    $out_port disconnect
    set out_net [odb::dbNet_create $::scan_block "scan_out_net_$chain"]
    $out_port connect $out_net
  } else {
    scan_remove_drivers $out_net
  }
  set buffer [odb::dbInst_create $::scan_block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  scan_place_at_pin $buffer $out_port
  puts "scan stitch: chain $chain on $domain, [llength $run] flops"
}
close $map

# TIE REMOVAL
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 919 "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied low"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net
puts "scan stitch: $chain_count chains over [llength $domains] clocks, map in $map_file"
