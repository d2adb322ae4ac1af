# Clock ports get no driving cell in this session, because write_timing_model
# adds the driver's delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set data_ports [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

source $::env(SCRIPTS)/open.tcl
set output $::env(OUT_FILE)

if {$::env(ABSTRACT) eq "lef"} {
  # Every layer up to TopMetal1 is closed over the whole outline: Metal1 to
  # Metal5 for the routing that the block is still to get, and TopMetal1 so
  # that the top keeps its own straps off the supply pins there.
  set die [$block getDieArea]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $output
} else {
  set corner [lindex $::env(CORNERS) 0]
  read_spef $::env(SPEF)
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $output

  # CLOCK INSERTION
  # The tree builder of the level above balances this block by the insertion
  # delay of its clock pins. Each clock of the view's mode gets the mean
  # latency of its registers as its pin's clock tree path. The clocks come from
  # that mode's written SDC, because under the flow's constraints in this
  # session scan_clk reaches the registers too.
  set file [open $::env(MODE_SDC)]
  set mode_sdc [read $file]
  close $file
  set clock_ports [regexp -all -inline -line \
    {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $mode_sdc]
  if {![llength $clock_ports]} {
    error "no clock on a port in $::env(MODE_SDC)"
  }

  set file [open $output]
  set text [read $file]
  close $file

  # The model writes clock tree paths of its own on a port that carries exactly
  # one clock. They span from the earliest sink, such as a partition's clock
  # pin, to the latest register, and scan_clk gets them too, so they are
  # removed first.
  set removed [regsub -all {      timing\(\) \{\n(?:        [^\n]*\n)*?        timing_type : (?:min|max)_clock_tree_path;\n(?:        [^\n]*\n)*?      \}\n} $text {} text]
  if {$removed} {
    puts "$removed clock tree paths of the model removed"
  }

  set inserted {}
  foreach {line clock port} $clock_ports {
    set latency [format %.4f [mean_clock_arrival $clock]]
    if {$latency == 0} {
      puts "$clock reaches no register at $port"
      continue
    }
    if {$port in $inserted} {
      error "two clocks of $::env(MODE_SDC) on $port"
    }
    set arcs ""
    foreach type {min_clock_tree_path max_clock_tree_path} {
      append arcs "      timing() {\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
      append arcs "        cell_rise(scalar) {\n          values(\"$latency\");\n        }\n"
      append arcs "        cell_fall(scalar) {\n          values(\"$latency\");\n        }\n      }\n"
    }
    set start [string first "    pin(\"$port\") \{\n" $text]
    if {$start < 0} {
      error "no pin $port in $output"
    }
    set end [string first "\n    \}\n" $text $start]
    set text [string replace $text $end $end "\n$arcs"]
    lappend inserted $port
    puts "$port insertion delay at $corner: $latency ns ($clock)"
  }
  if {![llength $inserted]} {
    error "no clock of $::env(MODE_SDC) reaches a register"
  }

  set file [open $output w]
  puts -nonewline $file $text
  close $file
}
