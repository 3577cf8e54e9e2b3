# CLOCK ROOT CELLS
# The divided clocks start behind a divider flop and a scan mux, so those
# cells and the clock gates of the divided trees are moved to SLVT. clk_core's
# own mux starts in SLVT as well, and the tree script's root padding moves it
# to a slower flavor where clk_core's latest sink would end short of its aim.
proc swap_flavor {inst flavor} {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$flavor" name
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL"} {
    utl::error FLW 9020 "no master $name for [$inst getName]"
  }
  $inst swapMaster $target
}

set block [ord::get_db_block]
set root_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_clock_reset.u_divider.u_flop_* $name] ||
      [string match *u_clock_reset.u_mux_h.u_cell $name] ||
      [string match *u_clock_reset.u_mux_q.u_cell $name] ||
      [string match *u_clock_reset.u_mux_c.u_cell $name]} {
    swap_flavor $inst SL
    incr root_cells
  }
}
if {$root_cells != 5} {
  utl::error FLW 9021 "found $root_cells of the 5 divider and clock mux cells"
}

foreach clock {clk_h clk_q} {
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      swap_flavor $inst SL
    }
  }
}

# The tree builder moves the muxes to the middle of their trees, which leaves
# the port net and the divider outputs unbuffered across half the die. Their
# placed locations, beside the clock pin, are kept for flow/cts.tcl.
set ::clock_root_locations {}
foreach name {u_mux_c.u_cell u_mux_h.u_cell u_mux_q.u_cell u_divider.u_flop_h u_divider.u_flop_q} {
  set inst [$block findInst u_clock_reset.$name]
  dict set ::clock_root_locations [$inst getName] [$inst getLocation]
}

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, apart from the
# flops they exchange data with. Their clock pins are cut here and tapped on
# the register tree after it is built (flow/cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 9022 "macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins cut, $root_cells clock root cells swapped"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, more than any routing layer,
# and the tree is routed on M4 and up. M5 (19 ohm/um) is the nearer figure.
set_wire_rc -clock -layer M5
