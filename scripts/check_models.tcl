# PORT TIMING
# Worst setup and hold slack of every signal port, one line each:
# PORT name direction check slack_ps port_time_ps
# port_time is the arrival at an input port, and the required time at an
# output port. report_checks and find_timing_paths are not used: the first
# does not return on paths whose port delays refer to registers behind the
# clock muxes, and the second takes about a second a port.
proc port_timing {handle} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]

    # A port that reaches no endpoint, or that no startpoint reaches, is not
    # timed. The slack properties would give it the arrival as slack.
    if {$direction eq "input"} {
      set timed [llength [get_fanout -from $port -endpoints_only -flat]]
    } else {
      set timed [llength [get_fanin -to $port -startpoints_only -flat]]
    }
    if {!$timed} {
      puts $handle "PORT $name $direction setup none"
      puts $handle "PORT $name $direction hold none"
      continue
    }
    foreach {check delay} {setup max hold min} {
      # The port's slack property runs the required-time search, which the
      # vertex's path needs.
      set slack [get_property $port slack_$delay]
      if {$slack eq "" || abs($slack) > 1e20} {
        puts $handle "PORT $name $direction $check none"
        continue
      }
      if {$direction eq "input"} {
        set time [get_property [sta::vertex_worst_arrival_path $vertex $delay] arrival]
      } else {
        set time [get_property [sta::vertex_worst_slack_path $vertex $delay] required]
      }
      puts $handle [format "PORT %s %s %s %.3f %.3f" $name $direction $check $slack $time]
    }
  }
}

set handle [open $::env(REPORT_FILE) w]
foreach library $::env(LIB_FILES) { read_liberty $library }

# FLAT TIMING
# The final netlist with its extracted parasitics and the hand-off SDC of
# the functional mode
if {$::env(STEP) eq "flat"} {
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(SDC_FILE)
  port_timing $handle
  puts $handle "DONE flat"
  close $handle
  exit
}

# MODEL AT THE TOP
# The model alone in a top whose ports carry the same outside arrival and
# required times as in flat timing, with the clocks and exceptions that
# the integration notes ask of a chip-level timer
if {$::env(STEP) eq "top"} {
  read_liberty -max $::env(MODEL_FILE)
  read_liberty -min $::env(MODEL_MIN_FILE)
  read_verilog $::env(TOP_NETLIST)
  link_design model_top
  source $::env(TOP_SDC)
  port_timing $handle
  puts $handle "DONE top"
  close $handle
  exit
}

error "STEP must be flat or top, not $::env(STEP)"
