# LOAD THE FINAL DATABASE
set view $::env(VIEW)
set out $::env(VIEW_FILE)

if {$view eq "lef"} {
  read_db $::env(ODB_FILE)
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# The project SDC sources the sign-off helper and picks each interface's
# reference register there. write_sdc resolves all of it to plain commands,
# so the hand-off file stands alone. It has no set_units line of its own.
if {$view eq "sdc"} {
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp -digits 4 $out.tmp
  set handle [open $out.tmp]
  set body [read $handle]
  close $handle
  set handle [open $out w]
  puts $handle "# Written by scripts/write_views.tcl with write_sdc from the final database and [file tail $::env(SDC_FILE)]"
  puts $handle "set_units -time ps -capacitance fF"
  puts -nonewline $handle $body
  close $handle
  file delete $out.tmp
  exit
}

# TIMING MODEL OF ONE CORNER
# Only this corner's cells are loaded, since with both loaded the fast model
# takes the slow clock-to-output. The clock port's driving cell is left out
# because write_timing_model would add its delay to every arc.
if {$view eq "liberty"} {
  set handle [open $::env(SDC_FILE)]
  set lines [split [read $handle] \n]
  close $handle
  set clock_ports {}
  foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} { lappend clock_ports $port }
  }
  set kept {}
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
      puts "model: no driving cell on $port"
      continue
    }
    lappend kept $line
  }
  set model_sdc $::env(VIEW_WORK)/[file rootname [file tail $out]].sdc
  set handle [open $model_sdc w]
  puts $handle [join $kept \n]
  close $handle
  read_sdc $model_sdc

  # Arcs of every signal port from flat timing, taken ahead of
  # write_timing_model, which leaves the session's constraints changed. The
  # load sweep ends with the SDC's loads set again.
  source [file dirname [info script]]/model_arcs.tcl
  set port_clocks [model_port_clocks $model_sdc]
  set input_arcs [model_input_arcs $model_sdc $port_clocks]
  set output_arcs [model_output_arcs $model_loads]
  foreach line $kept {
    if {[string match "set_load *" $line]} { eval $line }
  }

  write_timing_model -library_name [file rootname [file tail $out]] -cell_name $::env(DESIGN_NAME) $out

  # Supply pins
  # write_timing_model lists the supply ports as plain inputs, which the
  # netlist does not have. They are rewritten as pg_pin groups.
  set handle [open $out]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*nom_voltage\s*:\s*([\d.]+)\s*;\n} $text nominal voltage]} { error "model: no nom_voltage in $out" }
  set maps ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    append maps "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
    set plain "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
    set supply "pg_pin(\"$name\") \{\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    \}"
    if {[string first $plain $text] < 0} { error "model: $out has no plain pin $name" }
    set text [string map [list $plain $supply] $text]
  }
  set text [string map [list $nominal "$nominal$maps"] $text]

  # A max and a min model
  set library [file rootname [file tail $out]]
  foreach {min_max file suffix} [list max $out "" min [file rootname $out]_min.lib _min] {
    lassign [model_rewrite $text $input_arcs $output_arcs $min_max] model count
    puts "model: $count signal pins with arcs in [file tail $file]"
    regsub {^library \(\w+\)} $model "library ($library$suffix)" model
    set comment "Written by scripts/write_views.tcl with write_timing_model from the final database,\
 with every signal port's arcs from flat timing ($min_max delays of clock-to-output)"
    regsub {comment\s*: "";} $model "comment : \"$comment\";" model
    set handle [open $file w]
    puts -nonewline $handle $model
    close $handle
  }
  exit
}

error "VIEW must be lef, sdc or liberty, not $view"
