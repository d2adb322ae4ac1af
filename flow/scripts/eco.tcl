# EXTRACTED PARASITICS
# Extraction rewrites the router's wires in memory, which the router then
# refuses (DRT-1010), so it runs in a session of its own on a saved database.
proc extract {database} {
  exec env -u EARLY_SPEF IN_DB=$database SPEF_PREFIX=$::env(BUILD_DIR)/eco \
    openroad -exit -no_init -threads $::env(NUM_CORES) \
    $::env(SCRIPTS)/extract.tcl > $::env(BUILD_DIR)/logs/13_eco_extract.log 2>@ stderr
}

# The input database is extracted before this session reads the SDC, so that
# its port budget references are chosen on the extracted wires as in
# sign-off (r14b: chosen without wires, the tester's budget counted from a
# register 0.10 ns later at slow than sign-off's, and a removal miss of
# -0.011 ns at core_rst_n read +0.088 ns here). Later rounds keep those
# references.
extract $::env(IN_DB)
set ::env(EARLY_SPEF) $::env(BUILD_DIR)/eco
source $::env(SCRIPTS)/open.tcl
source $::env(SCRIPTS)/setup_repair.tcl
source $::env(SCRIPTS)/clock_balance.tcl
foreach {name default} {ECO_TRIM_ROUNDS 0 ECO_TRIM_TOLERANCE 0.05 PARTITION_TRIM {} PARTITION_LEAD {}
    SHIFT_BALANCE {}} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set report_dir $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each round reads the extraction of its input database; the first round's
# was made before the session opened.
proc read_extraction {database label} {
  set prefix $::env(BUILD_DIR)/eco
  if {$database ne $::env(IN_DB)} {
    extract $database
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  report_corners "$label: "
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(BUILD_DIR)/reports/[string map {" " _} $label]_electrical.rpt
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load,\
    [sta::max_fanout_violation_count] fanout violations"
  # A level may keep repairing while setup stays under ECO_SETUP_TARGET:
  # r27's top stopped at +0.048 ns, since a round ran only on a miss, and its
  # last antenna pass left +0.018 ns.
  set target 0.0
  if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne ""} {
    set target $::env(ECO_SETUP_TARGET)
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $target || [sta::worst_slack_scene $scene min] < 0} {
      incr misses
    }
  }
  return $misses
}

# A cell counts as changed when its master, place or any pin's net changes.
# Pin swaps change only the nets.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# RESET TREES
# repair_timing leaves recovery checks alone, and the reset trees come out of
# repair_design in the smallest buffers. Where a recovery check misses, every
# smaller buffer behind that reset port is taken up to ECO_RESET_BUFFER.
proc reset_buffers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set found {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]
          || ![regexp {^sg13g2_(buf|mux2|dlygate)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match sg13g2_buf_* $master]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# DRIVER SIZING
# repair_design left the same few slew and load misses on the extracted wires
# round after round in the top (r12 and r13: a configuration register's Q at
# 615 fF against 600 fF, repeaters at 310 to 360 fF against 300 fF, and an
# SRAM's A_REN at 0.616 ns against 0.595 ns). Each pin that the round's
# electrical report still lists after repair_design takes its driver one drive
# strength up, within the driver's own family of cells.
proc upsize_drivers {round} {
  set report $::env(BUILD_DIR)/reports/eco_round_${round}_repaired.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers [dict create]
  set driver_pins [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      if {[string match "*VIOLATED*" $line]} {
        error "eco: unread line in $report: $line"
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco: no pin $name from $report"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
      dict set driver_pins [get_full_name $cell] $driver
    }
  }
  set upsized 0
  set buffered 0
  foreach {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> family size]} {
      continue
    }
    set next ""
    foreach lib_cell [get_lib_cells -quiet ${family}*] {
      set candidate [get_name $lib_cell]
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred && [regexp "^${family}(\[0-9\]+)\$" $candidate -> other] && $other > $size
          && ($next eq "" || $other < [regsub "^$family" $next ""])} {
        set next $candidate
      }
    }
    if {$next ne ""} {
      replace_cell $cell $next
      incr upsized
      continue
    }
    # A driver whose family has no larger size gets a sg13g2_buf_4 at its
    # output, beside it, which takes over the whole net (r15: an
    # sg13g2_o21ai_1 into a long wire to u_trig_queue's address repeater,
    # 2.541 ns against 2.507 ns at slow after the last round).
    set driver [dict get $driver_pins $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    set location [[sta::sta_to_db_inst $cell] getLocation]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]] \
      -buffer_name eco_drive_${round}_$buffered
    incr buffered
  }
  puts "eco round $round: [dict size $drivers] drivers of slew or load misses after repair_design,\
    $upsized taken one size up, $buffered given a buffer"
}

define_process_corner -ext_model_index 0 X
set database $::env(IN_DB)
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set misses [read_extraction $database "eco round $round"]
  set before [cell_state]

  # CLOCK TRIMS
  # The tree stage sets the partitions' lead and the shift trees on estimated
  # wires, which r16b's extraction moved by 0.5 to 0.8 ns. The first
  # ECO_TRIM_ROUNDS rounds size the trim pairs at the partitions' clk pins and
  # the cells of the shift chain on the extracted wires.
  set trimmed 0
  if {$round <= $::env(ECO_TRIM_ROUNDS)} {
    if {[llength $::env(PARTITION_TRIM)] && [llength $::env(PARTITION_LEAD)]} {
      lassign $::env(PARTITION_LEAD) master clock target
      incr trimmed [size_partition_clocks $master $clock $target "eco round $round: partition clocks"]
    }
    if {[llength $::env(SHIFT_BALANCE)]} {
      lassign $::env(SHIFT_BALANCE) mux_name short long
      incr trimmed [trim_chain "eco round $round: $short lag in shift" shift_balance_ [list fabric_lag $short $long] \
        0.0 $::env(ECO_TRIM_TOLERANCE)]
    }
  }
  if {$misses == 0 && $trimmed == 0} {
    break
  }

  # REPAIR
  # Slew and load are repaired on the extracted wires, then hold, then setup
  # with a small margin, with or without new buffers (ECO_SETUP_BUFFERING).
  # Antenna diodes count as loads in the fanout limit, and buffering their
  # nets for it put a sg13g2_buf_1 into the partition's reset tree (0.45 ns
  # more on recovery), so repair_design runs only for slew and load misses.
  global_route -start_incremental

  # USEFUL SKEW
  # A register whose setup misses on the extracted wires takes a clock
  # buffer in front of its clock pin, where its own outgoing paths and its
  # hold leave room for the delay. Registers are read by their pins' slack,
  # since find_timing_paths crashed on the top (Path::vertex). One deep event
  # FIFO path of the partition missed by 0.03 to 0.07 ns after sizing and
  # rerouting, with its capture clock 0.34 ns ahead of the launch.
  # Only the first ECO_SKEW_ROUNDS rounds add skew: a skewed register's hold
  # is read on estimated wires until the next round's extraction, and the
  # top's third and last round of r13 took the hold at out_ready to -0.036 ns
  # at fast with 24 such buffers.
  set skewed 0
  foreach cell [expr {$round <= $::env(ECO_SKEW_ROUNDS) ? [get_cells -filter "ref_name =~ sg13g2_*df*"] : {}}] {
    set name [get_full_name $cell]
    set data [get_pins -quiet $name/D]
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $data] || ![llength $clock_pin] || [get_property $data slack_max] >= 0} {
      continue
    }
    set outgoing [get_property [get_pins $name/Q] slack_max]
    set hold [expr {min([get_property $data slack_min], [get_property [get_pins $name/SCD] slack_min])}]
    if {$outgoing < $::env(ECO_SKEW_ROOM) || $hold < $::env(ECO_SKEW_ROOM)} {
      continue
    }
    set location [[sta::sta_to_db_inst $cell] getLocation]
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(ECO_SKEW_BUFFER) \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name useful_skew_${round}_$skewed
    incr skewed
  }
  if {$skewed} {
    puts "eco round $round: $skewed capture clocks delayed by $::env(ECO_SKEW_BUFFER)"
  }

  # PARTITION OUTPUTS
  # A partition drives each output through a sg13g2_buf_1, and the first
  # repeater of a long net can stand hundreds of microns away. In r17-type
  # runs u_part0's scan_out[1] drove 0.234 pF to a repeater 670 um off, with
  # 1.47 ns of slew, and missed setup at its port by up to 0.5 ns. An output
  # whose setup slack is under the given limit (0 ns when none is given),
  # with a slew over the given limit, gets a buffer in the strip row under
  # its pin. In r33 the same pin read +0.109 ns at sign-off, the top's worst
  # path, with 1.21 ns of slew and 0.19 pF on the partition's sg13g2_buf_1,
  # and was not buffered because it met setup.
  if {[info exists ::env(ECO_PARTITION_OUTPUT)] && [llength $::env(ECO_PARTITION_OUTPUT)]} {
    lassign $::env(ECO_PARTITION_OUTPUT) master cell slew_limit slack_limit
    if {$slack_limit eq ""} {
      set slack_limit 0
    }
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set buffered 0
    foreach inst [get_cells -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin slack_max] >= $slack_limit || [get_property $pin slew_max] <= $slew_limit} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([[[$iterm getInst] getBBox] yMin] - $halo - $row_height) / double($dbu)}]
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell -location [list $x $y] \
          -buffer_name partition_output_${round}_$buffered
        puts "eco round $round: [get_full_name $pin] given a $cell"
        incr buffered
      }
    }
  }

  # CLOCK PIN SLEW
  # A register far from its leaf buffer gets a buffer of its own at its
  # clock pin where the slew there is over ECO_CLOCK_SLEW at slow. The
  # top's u_packer.rd_valid[0] read 0.21 ns at slow and 163 ps at typical,
  # against the 150 ps that sign-off allows at typical.
  set sharpened 0
  foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*"] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin] || [get_property $clock_pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set location [[sta::sta_to_db_inst $cell] getLocation]
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_pin_${round}_$sharpened
    incr sharpened
  }
  if {$sharpened} {
    puts "eco round $round: $sharpened clock pins given a $::env(ECO_CLOCK_BUFFER) of their own"
  }

  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    if {$::env(ECO_UPSIZE)} {
      upsize_drivers $round
    }
  }

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  if {$::env(ECO_SETUP_BUFFERING)} {
    repair_setup $::env(ECO_SETUP_MARGIN)
  } else {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
  }

  # RESET TREES
  # repair_timing leaves recovery checks alone, and the reset trees come out
  # of repair_design in the smallest buffers. Where a recovery check misses,
  # every smaller buffer behind the reset ports is taken up to
  # ECO_RESET_BUFFER.
  set recovery 0.0
  foreach cell [get_cells -filter "ref_name =~ sg13g2_*df*"] {
    set reset [get_pins -quiet [get_full_name $cell]/RESET_B]
    if {[llength $reset]} {
      set recovery [expr {min($recovery, [get_property $reset slack_max])}]
    }
  }
  if {$recovery < 0} {
    foreach port $::env(ECO_RESET_PORTS) {
      set resized 0
      foreach inst [reset_buffers $port] {
        set size [regsub {^sg13g2_buf_} [[$inst getMaster] getName] ""]
        if {[string is integer $size] && $size < [regsub {^sg13g2_buf_} $::env(ECO_RESET_BUFFER) ""]} {
          replace_cell [$inst getName] $::env(ECO_RESET_BUFFER)
          incr resized
        }
      }
      puts "eco round $round: recovery $recovery ns, $resized buffers behind $port taken up to $::env(ECO_RESET_BUFFER)"
    }
  }

  # LEGALIZATION
  # Cells that the repair left alone are locked, so that only new and
  # resized cells move.
  set after [cell_state]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  set after [cell_state]
  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  set removed_cells 0
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_cells
    }
  }
  puts "eco round $round: $changed_cells new or changed cells, $removed_cells removed,\
    [dict size $changed_nets] nets to route again"
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  global_connect
  if {$changed_cells == 0 && $removed_cells == 0} {
    break
  }

  # ROUTING
  detailed_route -save_guide_updates -verbose 1 -output_drc $report_dir/eco_route_drc.rpt
  set antenna_round 0
  while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $antenna_round < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
    detailed_route -save_guide_updates -verbose 1 -output_drc $report_dir/eco_route_drc.rpt
    incr antenna_round
  }
  global_connect
  set database $::env(BUILD_DIR)/eco_round_$round.odb
  write_db $database
}
# LAST ANTENNAS
# A round stops at ANTENNA_ROUNDS rounds of diodes, and the next round starts
# only for timing or electrical misses, so what the last routed round leaves
# is repaired here, in up to ANTENNA_ROUNDS more (r15a: the second round took
# 5 nets to 1 and left part_cfg_wdata[119] at 205 against 200; r15b: the first
# round left 2 nets and the second had nothing else to do). A database with no
# antenna miss passes through unchanged.
set antenna_round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $antenna_round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin 30
  detailed_route -save_guide_updates -verbose 1 -output_drc $report_dir/eco_route_drc.rpt
  global_connect
  incr antenna_round
}
puts "eco: $antenna_round rounds of diodes after the last round"
write_db $::env(OUT_DB)
