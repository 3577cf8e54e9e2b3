# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, the stock M5 and M6 straps at 5.4 um, and a mesh of wide M8
# and M9 straps. M6 and M8 both run horizontally, so every M8 strap lies over
# an M6 strap of its own net, and each VSS strap lies over the M6 pair after
# its VDD strap's pair. The M9 straps are the block's supply pins and carry the feed points.
# M8 has a 2 um strap of each net every 10.8 um, over every other M6 strap of
# its net, and M9 one every 5.4 um, because 1.6 um straps every 16.2 um leave
# 3.3% of static drop between the bumps (run full-1) and no strap may be wider
# than 2 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# pdngen joins only crossing layers. The M7 straps exist only while the grid
# is built, so that it places the M6 to M8 via stacks; they are cut back to
# the via landings below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 6.297
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces its V6 cuts closer than the deck allows, and its V8 arrays
# break the GDS wire check, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The fakeram supply pins are horizontal M4 bars across the macro, which
# blocks M1 to M4 only. M5 straps over each macro land on every bar they cross
# and rise to the core M6 straps. The page buffers draw 4 mW each on 702 um2,
# so their straps are twice as dense as the caches'.
define_pdn_grid -name page_buffers -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid page_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid page_buffers -layers {M4 M5}
add_pdn_connect -grid page_buffers -layers {M5 M6}

define_pdn_grid -name descriptor_caches -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid descriptor_caches -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid descriptor_caches -layers {M4 M5}
add_pdn_connect -grid descriptor_caches -layers {M5 M6}

# M7 VIA LANDINGS
# Called once the flow has built the grid. The M7 straps are removed, and with
# them every V6 via that no M8 strap of its net covers. What is left on M7 is
# the enclosure of each M6 to M8 stack.
proc cut_m7_to_via_landings {} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m8_rows {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend m8_rows [list [$box yMin] [$box yMax]]
        }
      }
    }
    set kept 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach row $m8_rows {
          if {$y > [lindex $row 0] && $y < [lindex $row 1]} {
            set covered 1
            break
          }
        }
        if {$covered} {
          incr kept
        } else {
          odb::dbSBox_destroy $box
        }
      }
    }
    if {$kept == 0} {
      utl::error FLW 9020 "no M6 to M8 via stack on $net_name"
    }
    puts "pdn: $kept M6 to M8 via stacks on $net_name"
  }
}
