# Every register pair between clk_core and a divided clock that a timed path
# joins, in both directions, as {start_clock end_clock start_pin end_pin}
# with one pin of each register. A path query returns only the worst start
# of each endpoint, and a large -endpoint_path_count is spent on the many
# paths from one start, so the query only finds the endpoints. Their starts
# are the fan-in startpoints over timing arcs (no disabled arcs and none held
# by case analysis) whose clock pin carries the launch clock.
proc crossing_pairs {} {
  set pairs {}
  set clocks_at {}
  foreach divided {clk_h clk_q} {
    foreach {from to} [list clk_core $divided $divided clk_core] {
      set ends {}
      foreach delay {max min} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1] {
          set end [get_property $path endpoint]
          if {![get_property $end is_port]} {
            dict set ends [get_full_name $end] $end
          }
        }
      }

      dict for {end_name end} $ends {
        set end_register [regsub {/[^/]*$} $end_name ""]
        foreach start [get_fanin -to $end -flat -startpoints_only -trace_arcs timing] {
          set start_name [get_full_name $start]
          if {![dict exists $clocks_at $start_name]} {
            set clocks {}
            if {[get_property $start is_register_clock]} {
              set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
            }
            dict set clocks_at $start_name $clocks
          }
          if {$from ni [dict get $clocks_at $start_name]} continue
          set key [list $from $to [regsub {/[^/]*$} $start_name ""] $end_register]
          if {![dict exists $pairs $key]} {
            dict set pairs $key [list $from $to $start $end]
          }
        }
      }
    }
  }
  return [dict values $pairs]
}
