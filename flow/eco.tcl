source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hooks checks.tcl]

# Every step (ECO_STEP) runs in a session of its own, since a constraint set
# that OpenSTA has read cannot be dropped again. A report loads one corner, as
# sign-off does.
set step $::env(ECO_STEP)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# DESIGN AND PARASITICS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# extract_parasitics drops the router's patches from the wires, so a session
# that extracts never writes its database.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# The kit has one set of extraction rules, so every corner reads the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set mode [expr {$step in {func shift} ? $step : $::env(ECO_MODE)}]
set freed {}
if {$mode eq "shift"} {
  set freed [free_gate_test_enables]
}

# CONSTRAINTS
# Figures and repairs take each mode as sign-off times it, with the scan
# enable held by case analysis.
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 0
set sdc [file join [file dirname $::env(FUNC_SDC_FILE)] jihlava_nfc_$mode.sdc]
read_sdc_checked $sdc

# FIGURES
if {$step eq "report"} {
  report_check_types -max_slew -max_capacitance -violators
  puts "ECO $::env(ECO_INPUT) $mode: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count 1000000 -slack_max 0]
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      puts [format "ECO %s %s %s %s: worst %.1f ps at %s, %d endpoints below zero" \
        $::env(ECO_INPUT) $mode $corner $side [expr {[$worst slack] * 1e12}] \
        [get_full_name [$worst pin]] [llength $ends]]
    }
  }
  exit
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Margins count on extracted wires, which sign-off reads too. The setup margin
# keeps the hold buffers off paths that are close at SS. The hold margin covers
# the detailed route of the whole design below, which moves slack by a few ps.
# The functional step runs once a corner (see flow/repair.tcl), slew,
# capacitance and setup at SS. The tree and global route repair setup to no
# margin on estimated wires, and the routed figure then falls anywhere within
# about 10 ps of it (+12.6 ps in run full-9, +2.3 ps in run full-10, at the
# same endpoint). Setup is repaired here on the extracted wires to 25 ps, so
# that the hold buffers and the last route keep sign-off's figure over 21 ps.
# Hold buffers stay, since this session cannot see the fast corner's hold.
if {$step eq "func"} {
  if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 9031 "the functional ECO step loads one corner, not '$::env(CORNERS)'"
  }
  if {$::env(CORNERS) eq "slow"} {
    # The scan enable is a constant in both modes, so OpenSTA gives its net
    # no slew and repair_design passes it over. It is freed for this repair
    # only, since sign-off does see its slew (335 ps at an SE pin, run full-10).
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal -verbose
  }
  repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
}

if {$step eq "clock"} {
  source [file join [file dirname [info script]] eco_clock.tcl]
}

# The registers behind the clock gates are timed here (see CLOCK GATES IN
# SHIFT MODE), and the hold margin covers the detailed route of the whole
# design below.
if {$step eq "shift"} {
  repair_timing -hold -hold_margin 6 -setup_margin 10 -verbose
  join_gate_test_enables $freed
}

# PLACEMENT
# Only the new and resized cells may move. Every other placed cell is locked
# around the legalization and released after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$step eq "clock" && $name in $::eco_clock_swapped} {
    # A flavor of the same cell has the same layout, so its wires stay.
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO $step: [llength $changed] new or resized cells"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a changed cell loses its wires, so the router takes it afresh.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Before the last detailed route every wire goes, and the router takes the
# whole design again along the kept guides. When only the changed nets are
# unrouted, or also every net of the cells beside them, the router stops with
# DRT-1231 (no access point) on the scan enable pin of a flop that no change
# touched (run full-5).
if {$step eq "shift"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# The clock step also takes the wires off the nets that its removed delay
# buffers and new clock buffers joined.
if {$step eq "clock"} {
  foreach net $::eco_clock_nets {
    dict set nets [$net getName] $net
  }
}

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $step: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$step.rpt

# Only the shift step routes, the whole design at once. A route of the clock
# step's own few nets can stop with DRT-1231 as above (run full-10), and a
# second route of the whole design would cost 75 minutes more. The repair
# steps therefore read the extraction from before the clock step, which lacks
# only the short nets that the step joined or added. Those are routed with
# the rest in the shift step and extracted for the figures after the ECO.
if {$step in {func clock}} {
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# The route of the whole design takes about 75 minutes, against 27 minutes
# and 32 GB at 8 threads with only the changed nets unrouted (run full-4).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${step}_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 9010 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
