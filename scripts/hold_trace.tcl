proc fail {message} {
  puts "hold_trace: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flag {name} {
  set value [setting $name 0]
  if {$value ni {0 1}} {
    fail "$name must be 0 or 1, not '$value'"
  }
  return $value
}

# SETTINGS
set mode [setting TRACE_MODE]
if {$mode ni {func shift}} {
  fail "TRACE_MODE must be func or shift, not '$mode'"
}
foreach name {TRACE_DB TRACE_CSV CORNERS RESULTS_DIR} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set strip [flag TRACE_STRIP]
set scan_free [flag TRACE_SCAN_FREE]
if {$scan_free && $mode ne "func"} {
  fail "TRACE_SCAN_FREE applies to the func mode only"
}
set slack_limit [setting TRACE_SLACK_MAX 100]
if {![string is double -strict $slack_limit]} {
  fail "TRACE_SLACK_MAX must be a number of ps, not '$slack_limit'"
}
set spef [setting TRACE_SPEF]
foreach file [list $::env(TRACE_DB) $spef] {
  if {$file ne "" && ![file readable [file join $::env(RESULTS_DIR) $file]]} {
    fail "cannot read [file join $::env(RESULTS_DIR) $file]"
  }
}
set corners $::env(CORNERS)
set title "# scripts/hold_trace.tcl db=$::env(TRACE_DB) spef=$spef mode=$mode scan_free=$scan_free strip=$strip\
  corners=[join $corners +] slack_max=$slack_limit"
set root [file dirname [file dirname [file normalize [info script]]]]

# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $root/flow/hooks/checks.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(TRACE_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl
# As the tree stage sets it in flow/hooks/pre_cts.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set outputs [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set outputs [$inst getName] [[$iterm getMTerm] getName]
    }
  }
}
if {![dict size $outputs]} {
  fail "no hold buffer in $::env(TRACE_DB)"
}
if {$strip} {
  remove_buffers {*}[dict keys $outputs]
  puts "hold_trace: [dict size $outputs] hold buffers removed"
  set outputs [dict create]
}

# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1.
# Each gate's test enable leaves its net, so the registers behind the gates
# are timed as at sign-off. The database is never written.
if {$mode eq "shift"} {
  set freed 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] disconnect
      incr freed
    }
  }
  if {!$freed} {
    fail "no clock gate to free in shift mode"
  }
}

# CONSTRAINTS AND PARASITICS
# SCAN_ENABLE_FREE=1 comes from flow/config.mk, so it is set here either way.
# The extracted wires are read again after the constraints, since the port
# loads that they set are timed wrongly until then. Without extraction the
# order is that of the tree stage's repair.
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) $scan_free
set sdc [file join [file dirname $::env(FUNC_SDC_FILE)] jihlava_nfc_$mode.sdc]
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $spef]
  }
  read_sdc_checked $sdc
  foreach corner $corners {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $spef]
  }
} else {
  read_sdc_checked $sdc
  estimate_parasitics -placement
}

# CLOCK ARRIVAL
# With more than one corner loaded, OpenSTA gives the divided clocks one
# source latency for every corner, so such a session is not sign-off's view.
if {[llength $corners] > 1} {
  puts "hold_trace: [llength $corners] corners in one session, so clk_h and clk_q carry a wrong source latency"
}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  set figures [lmap {corner time} $means { format "%s %.1f ps" $corner [expr {$time * 1e12}] }]
  puts "hold_trace: mean sink latency of $name: [join $figures {, }]"
}
if {[setting TRACE_LATENCY_CSV] ne ""} {
  set handle [open $::env(TRACE_LATENCY_CSV) w]
  puts $handle $title
  puts $handle "clock,register,corner,latency_ps"
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      dict for {corner time} $times {
        puts $handle [format "%s,%s,%s,%.2f" $clock [get_full_name [$pin instance]] $corner [expr {$time * 1e12}]]
      }
    }
  }
  close $handle
}

foreach corner $corners {
  set worst [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "no hold path at $corner"
  }
  puts [format "hold_trace: worst hold slack at %s: %.1f ps at %s" $corner \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# PATH FIELDS
proc field {text} {
  if {[string first , $text] >= 0 || [string first \" $text] >= 0} {
    fail "name '$text' does not fit a CSV field"
  }
  return $text
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc cell_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  return [[[$pin instance] cell] name]
}

# Slack, startpoint, endpoint, endpoint cell, launch and capture clock, the
# summed delay and count of the hold buffers on the path, and the cells that
# the path passes, in order.
proc describe {path} {
  set delay 0.0
  set count 0
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [file dirname $name]
    if {$previous ne "" && $inst ne "." && $inst eq [file dirname $previous]} {
      lappend cells $inst
      if {[regexp {^hold\d+$} $inst]} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
        incr count
      }
    }
    set previous $name
    set previous_arrival $arrival
  }
  set endpoint [get_property $path endpoint]
  set row [list [format %.2f [get_property $path slack]] \
    [field [get_full_name [get_property $path startpoint]]] [field [get_full_name $endpoint]] [cell_of $endpoint] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    [format %.2f $delay] $count]
  return [list $row $cells]
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}

# A buffer's output net that reaches exactly one input pin and no port
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    return [expr {$loads == 1}]
  }
  return 0
}

# Hold buffers that every path through the traced one's output passes too, so
# that its worst path is theirs: the run of buffers after it on the path, and
# those before it whose nets reach only the next buffer.
proc sharing {traced cells block} {
  set index [lsearch -exact $cells $traced]
  if {$index < 0} {
    return {}
  }
  set found {}
  for {set next [expr {$index + 1}]} {$next < [llength $cells]} {incr next} {
    set name [lindex $cells $next]
    if {![is_buffer [$block findInst $name]]} break
    lappend found $name
  }
  for {set before [expr {$index - 1}]} {$before >= 0} {incr before -1} {
    set inst [$block findInst [lindex $cells $before]]
    if {![is_buffer $inst] || ![single_load $inst]} break
    lappend found [lindex $cells $before]
  }
  return [lsearch -all -inline -regexp $found {^hold\d+$}]
}

# The first pin that the buffer's output reaches through other buffers, for a
# buffer with no timed path
proc structural_end {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list "" ""]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] port]
    }
    set next ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {![is_buffer $other]} {
        # The database escapes the brackets that the timer's names leave plain.
        set name [string map {\\ ""} [$other getName]]
        return [list $name/[[$load getMTerm] getName] [[$other getMaster] getName]]
      }
      set next $other
    }
    if {$next eq ""} {
      return [list "" ""]
    }
    set inst $next
  }
  return [list "" ""]
}

# TRACE
set handle [open $::env(TRACE_CSV) w]
puts $handle $title

if {$strip} {
  puts $handle "endpoint,corner,slack_ps,startpoint,endpoint_cell,launch,capture"
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
    foreach path $paths {
      lassign [lindex [describe $path] 0] slack startpoint endpoint cell launch capture
      puts $handle [join [list $endpoint $corner $slack $startpoint $cell $launch $capture] ,]
    }
    puts "hold_trace: $corner: [llength $paths] endpoints under $slack_limit ps of hold slack"
  }
  close $handle
  exit
}

puts $handle "buffer,corner,slack_ps,startpoint,endpoint,endpoint_cell,launch,capture,hold_delay_ps,hold_buffers"
set rows [dict create]
set searches 0
set start [clock seconds]
set done 0
foreach name [lsort -dictionary [dict keys $outputs]] {
  foreach corner $corners {
    if {[dict exists $rows $name $corner]} continue
    set paths [find_timing_paths -through [get_pins $name/[dict get $outputs $name]] -path_delay min \
      -scenes $corner -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    incr searches
    if {![llength $paths]} {
      lassign [structural_end [$block findInst $name]] endpoint cell
      dict set rows $name $corner [list "" "" [field $endpoint] $cell "" "" "" ""]
      continue
    }
    lassign [describe [lindex $paths 0]] row cells
    dict set rows $name $corner $row
    foreach other [sharing $name $cells $block] {
      dict set rows $other $corner $row
    }
  }
  if {[incr done] % 1000 == 0} {
    puts "hold_trace: $done buffers traced in $searches searches, [expr {[clock seconds] - $start}] s"
  }
}

foreach name [lsort -dictionary [dict keys $outputs]] {
  foreach corner $corners {
    puts $handle [join [list $name $corner {*}[dict get $rows $name $corner]] ,]
  }
}
close $handle
puts "hold_trace: [dict size $rows] buffers in $searches searches, [expr {[clock seconds] - $start}] s"
