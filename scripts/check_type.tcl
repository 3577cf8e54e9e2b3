# CHECK TYPE OF A PATH END
# The endpoint's timing role, marked where a path delay exception sets the
# bound, where the endpoint is a macro pin and where its cell passes a clock
# (a clock gate or clock mux)
proc check_type {end} {
  set check [string map {" " _} [$end check_role]]
  if {[$end is_path_delay]} { append check +path_delay }
  set pin [$end pin]
  if {[$pin is_top_level_port]} { return $check }
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} { append check +macro }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
      append check +clock_driver
      break
    }
  }
  $pins finish
  return $check
}
