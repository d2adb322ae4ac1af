# CLOCK BALANCE
# Arrival measures and edits shared by the tree stage, which balances the
# partitions' clk pins, their lead and the shift trees on estimated wires,
# and the ECO stage, which corrects the same three on the extracted wires.
# All are read on the slow corner, at the rising edge.

# Arrival of the clock at each partition's clk pin, in ns.
proc partition_arrivals {master clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [get_cells -filter "ref_name == $master"] {
    set vertex [lindex [[get_pins [get_full_name $inst]/clk] vertices] 0]
    dict set found [get_full_name $inst] [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e9}]
  }
  if {![dict size $found]} {
    error "partition balance: no instance of $master"
  }
  return $found
}

# Puts a cell in front of a partition's clk pin, in the strip row under it,
# and returns the number of cells placed.
# A delay cell gets a sg13g2_buf_8 after it to drive the pin: driving the pin
# itself, a sg13g2_dlygate4sd1_1 moved the arrival by about 1 ns at slow,
# with a slew to match.
proc delay_partition_pin {name cell buffer_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([[$inst getBBox] yMin] - $halo - $row_height) / double($dbu)}]
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $buffer_name
  if {$cell ne "sg13g2_buf_8"} {
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name ${buffer_name}_drive
    return 2
  }
  return 1
}

# Delays the partition whose clk pin arrives first, by a cell inserted at its
# pin in the strip row under it, until all arrive within tolerance of each
# other; update is called after each cell so that the next reading sees it.
# One cell at a time, to the earliest only: with a cell at every early pin at
# once, the pins overtook each other by a buffer's delay in turn (0.09 ns at
# slow) and never settled within 0.05 ns. Returns the number of cells.
proc balance_partitions {master clock tolerance prefix update} {
  set count 0
  while {1} {
    set arrivals [partition_arrivals $master $clock]
    puts "$prefix: [join [lmap {name time} $arrivals {format {%s %.3f} $name $time}] {, }] ns"
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign $ranked name earliest
    set gap [expr {[lindex $ranked end] - $earliest}]
    if {$gap <= $tolerance} {
      return $count
    }
    if {$count >= 20} {
      error [format "%s: the pins still spread by %.3f ns after %d cells" $prefix $gap $count]
    }
    incr count [delay_partition_pin $name [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}] \
      ${prefix}_$count]
    {*}$update
    if {[dict get [partition_arrivals $master $clock] $name] <= $earliest} {
      error "$prefix: the cell at $name/clk gained nothing"
    }
  }
}

# By how much the mean arrival at the top's registers follows the latest
# partition register, in ns. A partition's own insertion delay is the clock
# tree path of its slow Liberty view.
proc partition_lead {master clock} {
  set insertion ""
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail $lib] eq "${master}_slow.lib"} {
      set file [open $lib]
      regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} [read $file] -> insertion
      close $file
    }
  }
  if {$insertion eq ""} {
    error "no clock tree path for $master in SLOW_LIB_FILES"
  }
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners slow]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
  set latest 0.0
  foreach inst [get_cells -filter "ref_name == $master"] {
    set vertex [lindex [[get_pins [get_full_name $inst]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
    set latest [expr {max($latest, $arrival * 1e9 + $insertion)}]
  }
  return [expr {$mean - $latest}]
}

# Brings the partitions' lead down to within tolerance of target, by a cell
# of the same kind in front of every partition's clk pin at a time, which
# keeps them balanced. A lead under the target is left to the lead chain.
# Returns the number of cells.
proc lower_lead {master clock target tolerance prefix} {
  set count 0
  set lead [partition_lead $master $clock]
  while {$lead - $target > $tolerance} {
    if {$count >= 20} {
      error [format "%s: lead still %.3f ns after %d cells" $prefix $lead $count]
    }
    set excess [expr {$lead - $target}]
    set cell [expr {$excess > 0.5 ? "sg13g2_dlygate4sd3_1" : $excess > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_8"}]
    foreach inst [get_cells -filter "ref_name == $master"] {
      incr count [delay_partition_pin [get_full_name $inst] $cell ${prefix}_$count]
    }
    set previous $lead
    set lead [partition_lead $master $clock]
    puts [format "%s: %s at every clk pin, lead %.3f ns" $prefix $cell $lead]
    if {$lead >= $previous} {
      error "$prefix: the cells at the clk pins gained nothing"
    }
  }
  return $count
}

# How much later, in ns, the registers of clock long see scan_clk than those
# of clock short, on average.
proc shift_gap {short long} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set scan [dict get $all scan_clk]
  foreach clock [list $short $long] {
    set times {}
    foreach pin [dict keys [dict get $all $clock]] {
      if {[dict exists $scan $pin slow]} {
        lappend times [dict get $scan $pin slow]
      }
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [expr {($mean($long) - $mean($short)) * 1e9}]
}

# Steps the cells of a delay chain (instances named prefix*) one rung at a
# time along a ladder of delays, while each step brings the value that
# measure returns, which grows with the chain's delay, nearer to target, and
# stops within tolerance. The wires stay as they are. Returns the number of
# steps.
set ::delay_ladder {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc trim_chain {label prefix measure target tolerance} {
  set value [{*}$measure]
  set steps 0
  while {abs($value - $target) > $tolerance} {
    set direction [expr {$value > $target ? -1 : 1}]
    set moved 0
    foreach cell [get_cells -quiet ${prefix}*] {
      set rung [lsearch -exact $::delay_ladder [get_property $cell ref_name]]
      set next [expr {$rung + $direction}]
      if {$rung < 0 || $next < 0 || $next >= [llength $::delay_ladder]} {
        continue
      }
      set name [get_full_name $cell]
      replace_cell $name [lindex $::delay_ladder $next]
      set trial [{*}$measure]
      if {abs($trial - $target) < abs($value - $target)} {
        puts [format "%s: %s to %s, %.3f ns" $label $name [lindex $::delay_ladder $next] $trial]
        set value $trial
        set moved 1
        incr steps
        break
      }
      replace_cell $name [lindex $::delay_ladder $rung]
    }
    if {!$moved} {
      break
    }
  }
  puts [format "%s: %d steps, %.3f ns against %.3f ns" $label $steps $value $target]
  return $steps
}

proc fabric_lag {short long} {
  return [expr {-[shift_gap $short $long]}]
}
