# The picture's shapes, one per line, in um: DIE, MACRO, CELL, CLOCK, ROOT, PIN,
# and HOLD for the hold buffers where MARK_HOLD is 1.
read_db $::env(ODB)
set mark_hold [expr {[info exists ::env(MARK_HOLD)] && $::env(MARK_HOLD)}]
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]

proc box_line {out kind box scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

box_line $out DIE [$block getDieArea] $scale

# INSTANCES
# Clock cells drive a clock net. The root is the clk_core port buffer and
# the divider's muxes and flops.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set kind CELL
  if {[$master isBlock]} {
    set kind MACRO
  } elseif {$mark_hold && [regexp {^hold\d} $name]} {
    set kind HOLD
  } elseif {[string match clkroot* $name] || [string match u_clock_reset.u_mux* $name]
            || [string match u_clock_reset.u_divider* $name]} {
    set kind ROOT
  } elseif {![$master isSequential]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set kind CLOCK
      }
    }
  }
  box_line $out $kind [$inst getBBox] $scale
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    box_line $out PIN [$bpin getBBox] $scale
  }
}
close $out
