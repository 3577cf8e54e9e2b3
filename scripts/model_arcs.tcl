# PORT ARCS FROM FLAT TIMING
# write_timing_model gives no arcs for the ports on clk_h and clk_q, whose
# clocks are generated inside the block, and writes its arcs without the
# SDC's timing derates and with one clock-to-output table for early and late
# paths. Every signal port's arcs are therefore taken from flat timing in
# this session, against the rising edge at the clk_core pin:
#  - setup and hold of an input, as a chip-level timer reads them with the
#    clk_core uncertainty at capture and the multicycles of the integration
#    notes, so that its slack equals the flat slack,
#  - clock-to-output delay and transition of an output over the template's
#    loads, late in the max model and early in the min model.
# The model's other contents (pins, capacitances, clock tree paths) stay as
# write_timing_model gives them.

# Ports without arcs in the functional models, and why
set model_ports_without_arcs {
  clk_core   "the clock"
  scan_clk   "test clock, cut off at the clock muxes in functional mode"
  scan_mode  "held low in functional mode"
  scan_en    "held low in functional mode"
  rst_core_n "asynchronous reset, released through its synchronizer, no relation to a clock"
  rst_h_n    "asynchronous reset, released through its synchronizer, no relation to a clock"
  rst_q_n    "asynchronous reset, released through its synchronizer, no relation to a clock"
}

# Loads of the clock-to-output tables, in fF
set model_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

proc model_port_clocks {sdc_file} {
  set handle [open $sdc_file]
  set clocks [dict create]
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock] ||
        ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
      error "model: cannot parse '$line' in $sdc_file"
    }
    foreach port $ports { dict set clocks $port $clock }
  }
  close $handle
  return $clocks
}

proc model_uncertainty {sdc_file check clock} {
  set handle [open $sdc_file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set_clock_uncertainty -$check (\[\\d.\]+) \\\{?$clock\\\}?\$" $text -> value]} {
    error "model: no $check uncertainty of $clock in $sdc_file"
  }
  return $value
}

proc model_vertex {port} {
  return [lindex [[sta::get_port_pin $port] vertices] 0]
}

proc model_arrival {port rise_fall min_max} {
  set path [sta::vertex_worst_arrival_path_rf [model_vertex $port] $rise_fall $min_max]
  return [get_property $path arrival]
}

proc model_scalar {value} {
  return [format "%.5f" $value]
}

# Setup and hold of each input, by the data's transition at the port
proc model_input_arcs {sdc_file port_clocks} {
  set setup_uncertainty [model_uncertainty $sdc_file setup clk_core]
  set hold_uncertainty [model_uncertainty $sdc_file hold clk_core]
  # A clock's period property reads 0 until the timing has been updated.
  report_worst_slack -max
  report_worst_slack -min
  set periods [dict create]
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {$period <= 0} { error "model: clock [get_name $clock] has no period" }
    dict set periods [get_name $clock] $period
  }
  set arcs [dict create]
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {[dict exists $::model_ports_without_arcs $name]} continue
    if {![llength [get_fanout -from $port -endpoints_only -flat]]} {
      dict set arcs $name unused 1
      continue
    }
    if {![dict exists $port_clocks $name]} { error "model: input $name has no port delay" }
    set period [dict get $periods [dict get $port_clocks $name]]
    foreach rise_fall {rise fall} {
      set slack [get_property $port slack_max_$rise_fall]
      if {abs($slack) > 1e20} { error "model: input $name has no setup check for a $rise_fall edge" }
      set required [expr {[model_arrival $port $rise_fall max] + $slack}]
      dict set arcs $name setup $rise_fall [expr {$period - $setup_uncertainty - $required}]
      set slack [get_property $port slack_min_$rise_fall]
      if {abs($slack) > 1e20} { error "model: input $name has no hold check for a $rise_fall edge" }
      set required [expr {[model_arrival $port $rise_fall min] - $slack}]
      dict set arcs $name hold $rise_fall [expr {$required - $hold_uncertainty}]
    }
  }
  return $arcs
}

# Clock-to-output delay and transition of each output at each load
proc model_output_arcs {loads} {
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {![dict exists $::model_ports_without_arcs [get_full_name $port]]} { lappend outputs $port }
  }
  set arcs [dict create]
  foreach load $loads {
    set_load -pin_load $load $outputs
    report_worst_slack -max
    report_worst_slack -min
    foreach port $outputs {
      set name [get_full_name $port]
      foreach min_max {max min} {
        foreach rise_fall {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf [model_vertex $port] $rise_fall $min_max]
          if {$path eq "NULL" || $path eq ""} {
            dict set arcs "$name constant" 1
            continue
          }
          dict lappend arcs "$name $min_max $rise_fall delay" [get_property $path arrival]
          dict lappend arcs "$name $min_max $rise_fall slew" [get_property $port slew_${min_max}_$rise_fall]
        }
      }
    }
  }
  return $arcs
}

proc model_input_group {arcs name} {
  set text ""
  foreach {check type} {hold hold_rising setup setup_rising} {
    append text "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : $type;\n"
    foreach rise_fall {rise fall} {
      append text "        ${rise_fall}_constraint(scalar) {\n"
      append text "          values(\"[model_scalar [dict get $arcs $name $check $rise_fall]]\");\n        }\n"
    }
    append text "      }\n"
  }
  return $text
}

proc model_output_group {arcs name min_max template loads} {
  set index [join [lmap load $loads {format %.5f $load}] ", "]
  set text "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n"
  foreach {table rise_fall kind} {cell_rise rise delay rise_transition rise slew cell_fall fall delay fall_transition fall slew} {
    set values [join [lmap value [dict get $arcs "$name $min_max $rise_fall $kind"] {model_scalar $value}] ","]
    append text "        $table\($template\) {\n          index_1(\"$index\");\n          values(\"$values\");\n        }\n"
  }
  append text "      }\n"
  return $text
}

# Rewrites each signal pin's group of a model that write_timing_model wrote.
proc model_rewrite {text input_arcs output_arcs min_max} {
  if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;} $text -> template]} {
    error "model: no load template"
  }
  set loads $::model_loads
  set result ""
  set position 0
  set count 0
  foreach {range name_range} [regexp -all -inline -indices {\n    pin\("([^"]+)"\) \{\n} $text] {
    set name [string range $text {*}$name_range]
    set body_start [expr {[lindex $range 1] + 1}]
    set body_end [string first "\n    \}\n" $text $body_start]
    set body [string range $text $body_start $body_end]
    if {[dict exists $::model_ports_without_arcs $name]} {
      if {$name ne "clk_core"} {
        regsub -all {      timing\(\) \{.*\n      \}\n} $body "" body
        set reason [dict get $::model_ports_without_arcs $name]
        set body "      /* no arcs: $reason */\n$body"
      }
    } elseif {[dict exists $input_arcs $name unused]} {
      regsub -all {      timing\(\) \{.*\n      \}\n} $body "" body
      set body "      /* no arcs: not used in the block */\n$body"
    } elseif {[dict exists $output_arcs "$name constant"]} {
      if {[dict exists $output_arcs "$name $min_max rise delay"]} { error "model: output $name has arrivals for some edges only" }
      regsub -all {      timing\(\) \{.*\n      \}\n} $body "" body
      set body "      /* no arcs: driven by a constant */\n$body"
    } elseif {[dict exists $input_arcs $name] || [dict exists $output_arcs "$name $min_max rise delay"]} {
      regsub -all {      timing\(\) \{.*\n      \}\n} $body "" body
      if {[dict exists $input_arcs $name]} {
        append body [model_input_group $input_arcs $name]
      } else {
        # The tables count the block's own wire, so the pin adds no load of
        # its own. A timer adds an output pin's capacitance to the net's.
        regsub {capacitance : [\d.]+;} $body {capacitance : 0.0000;} body
        append body [model_output_group $output_arcs $name $min_max $template $loads]
      }
      incr count
    } else {
      error "model: pin $name has no arcs from flat timing"
    }
    append result [string range $text $position [expr {$body_start - 1}]] $body
    set position [expr {$body_end + 1}]
  }
  append result [string range $text $position end]
  return [list $result $count]
}
