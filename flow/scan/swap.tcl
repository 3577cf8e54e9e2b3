set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

# HIERARCHY OF THE LEFT-OUT WRAPPERS
# The netlist is flat, so the wrappers are found by the instance names that
# the RTL gives them. The floorplan stage does not see VERILOG_FILES, so the
# sources are read from the checkout that holds this script.
set ::scan_separator .
if {[info exists ::env(SYNTH_HIER_SEPARATOR)] && $::env(SYNTH_HIER_SEPARATOR) ne ""} {
  set ::scan_separator $::env(SYNTH_HIER_SEPARATOR)
}

set ::scan_parent_names {}
set ::scan_wrapper_names {}
set rtl_files [glob -nocomplain [file normalize [file dirname [info script]]/../../rtl]/*.sv]
foreach file $rtl_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {\m(clock_reset|reset_sync|clock_divider)\M\s*(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*[\[(]}
  foreach {match module name} [regexp -all -inline $pattern $text] {
    if {$module eq "clock_reset"} {
      lappend ::scan_parent_names $name
    } else {
      lappend ::scan_wrapper_names $name
    }
  }
}
if {[llength $::scan_parent_names] == 0 || [llength $::scan_wrapper_names] == 0} {
  utl::error FLW 901 "scan swap: no clock_reset, reset_sync or clock_divider instance in [llength $rtl_files] RTL files"
}
puts "scan swap: left out under $::scan_parent_names: [lsort -unique $::scan_wrapper_names]"

proc ::scan_left_out {name} {
  set parts {}
  foreach part [split [string map {\\ {}} $name] $::scan_separator] {
    regsub {\[[0-9]+\]$} $part {} part
    lappend parts $part
  }
  set parent 0
  foreach part $parts {
    if {$part in $::scan_parent_names} {
      set parent 1
    } elseif {$parent && $part in $::scan_wrapper_names} {
      return $part
    }
  }
  return ""
}

# SHARED NETS
set scan_enable [$::scan_block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 902 "scan swap: port scan_en or its net is missing"
}
set scan_enable_net [$scan_enable getNet]

# Every SI is held low by one tie cell until the chains are stitched after
# global placement, which removes the cell again.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $::scan_block [$::scan_db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $::scan_block scan_si_low]
[$tie findITerm $tie_pin] connect $tie_net

# SWAP
set swapped 0
set inverted 0
set already 0
set left_out {}
set refused {}
set flops {}
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set wrapper [scan_left_out $name]
  if {$wrapper ne ""} {
    lappend left_out $wrapper
    continue
  }
  if {[string match SDF* $master]} {
    incr already
    continue
  }

  # DFFHQNxN and SDFHxN both drive QN, and QN = !D with SE low, so D, CLK and
  # QN keep their nets. DFFHQx4 drives Q: its D gets an inverter instead.
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set invert_d 0
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master -> vt]} {
    set drive 4
    set invert_d 1
  } else {
    lappend refused "$name ($master)"
    continue
  }
  set scan_master [$::scan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  # swapMaster refuses a master with more terminals (ODB-0045), so the flop is
  # rebuilt under its own name.
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_pin [expr {$invert_d ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $::scan_block $scan_master $name]
  if {$module ne "NULL" && $module ne [$::scan_block getTopModule]} {
    $module addInst $scan_inst
  }
  if {$invert_d} {
    set inverter [odb::dbInst_create $::scan_block [$::scan_db findMaster INVx2_ASAP7_75t_$vt] scan_d_inverter_$inverted]
    set inverted_net [odb::dbNet_create $::scan_block scan_d_inverted_$inverted]
    [$inverter findITerm A] connect $d_net
    [$inverter findITerm Y] connect $inverted_net
    set d_net $inverted_net
    incr inverted
  }
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  if {$status ni {NONE UNPLACED}} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# CHECKS
if {[llength $refused] > 0} {
  utl::error FLW 904 "scan swap: [llength $refused] flops have no scan twin (asynchronous or falling edge): [lrange $refused 0 9]"
}
foreach wrapper [lsort -unique $::scan_wrapper_names] {
  if {$wrapper ni $left_out} {
    utl::error FLW 905 "scan swap: wrapper instance $wrapper matches no flop"
  }
}
if {$swapped == 0} {
  utl::error FLW 906 "scan swap: no flop was swapped"
}
puts "scan swap: $swapped flops swapped ($inverted through a D inverter), $already already scan, [llength $left_out] left out in the wrappers"
