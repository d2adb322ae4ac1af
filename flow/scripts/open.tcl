define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(IN_DB)

# The SDC picks its port budget reference registers from the clock arrivals
# at the moment it is read, and sign-off reads it with the extracted wires in
# place. A session that has an extraction of its input database names it in
# EARLY_SPEF (a prefix, one file per corner), so that it picks the same way.
if {[info exists ::env(EARLY_SPEF)] && $::env(EARLY_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EARLY_SPEF)_$corner.spef
  }
}

# After the tree the SDC takes its port budgets from propagated clocks.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# The SDC's messages are kept, so that a name that matches nothing can fail a check.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
# WIRE RC PER CORNER
# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC, which is the extraction's capacitance scaled by the factors in
# RC_CAP_SCALE (1.12 and 0.88: the C_UNIT of its SPEF files). The platform's
# per-layer estimates are set for each loaded corner with the same factors, so
# that repair aims at the slack that sign-off reads.
proc cap_scale {corner} {
  if {[dict exists $::env(RC_CAP_SCALE) $corner]} {
    return [dict get $::env(RC_CAP_SCALE) $corner]
  }
  return 1.0
}
foreach command {set_layer_rc set_wire_rc} {
  rename $command platform_$command
  proc $command {args} [string map [list @COMMAND@ platform_$command] {
    set cap_index [lsearch -exact $args -capacitance]
    foreach corner $::env(CORNERS) {
      set scaled $args
      if {$cap_index >= 0} {
        set value [lindex $args [expr {$cap_index + 1}]]
        lset scaled [expr {$cap_index + 1}] [expr {$value * [cap_scale $corner]}]
      }
      @COMMAND@ {*}$scaled -corner $corner
    }
  }]
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate (2.49 ohm and 0.145 fF a micron) is the
# mean of small blocks. A level whose clock runs over long trunks names the
# resistance and capacitance a micron of its own extracted clock nets in
# CLOCK_WIRE_RC (kohm and pF a micron, capacitance before RC_CAP_SCALE).
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
  lassign $::env(CLOCK_WIRE_RC) clock_resistance clock_capacitance
  set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
}
foreach command {set_layer_rc set_wire_rc} {
  rename $command {}
  rename platform_$command $command
}
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# Finds the one block instance whose name matches a glob, flattened or hierarchical.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# One line of setup, TNS and hold for each loaded corner.
proc report_corners {{label ""}} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s%-5s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
