# CLOCK TRIMS
# Each partition's clk pin is driven by a pair of its own, a delay cell and a
# driver, put in by the tree stage. The ECO stage sizes both cells of each
# pair, and the cells of the shift chain, on the extracted wires. A new
# master keeps every net as it is, so the extraction still holds for the
# next reading, where a new cell would have had none.
# A sg13g2_buf_16 driver gives nearly the lead of a sg13g2_buf_8, since its
# larger input slows the delay cell by about what it gains at the pin, so with
# those two alone a partition moves only in the delay cells' steps of 0.1 to
# 0.3 ns: on r32's final database u_part1 read 0.623 ns against 0.5 with
# sg13g2_dlygate4sd2_1, and 0.323 ns with sd3, and its registers set the flat
# port window of 1.030 ns against 1.0. A sg13g2_buf_4 driver sits about
# 0.11 ns later than a sg13g2_buf_8 (0.509 ns there).
set ::trim_delays {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::trim_drives {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock tree path of the partition's slow Liberty view, in ns
proc partition_insertion {master} {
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
  return $insertion
}

# Mean arrival at the top's own registers, slow corner, in ns
proc top_register_mean {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners slow]
  }
  if {![llength $times]} {
    error "no register of the top on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

proc pin_arrival {pin clock} {
  # Arrivals are read from the graph as it stands, so timing is brought up to date first.
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e9}]
}

# By how much the top's mean follows the latest partition register
proc partition_lead {master clock} {
  set insertion [partition_insertion $master]
  set mean [top_register_mean $clock]
  set latest ""
  foreach inst [get_cells -filter "ref_name == $master"] {
    set arrival [expr {[pin_arrival [get_full_name $inst]/clk $clock] + $insertion}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [expr {$mean - $latest}]
}

# Puts the trim pair in front of a partition's clk pin, in the strip row
# under it. The delay cell never drives the pin itself: in r17b a
# sg13g2_dlygate4sd1_1 there moved the arrival by about 1 ns at slow.
proc add_partition_trim {name delay_cell drive_cell} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([[$inst getBBox] yMin] - $halo - $row_height) / double($dbu)}]
  set drive [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $drive_cell -location [list $x $y] \
    -buffer_name clock_trim_${name}_drive]
  insert_buffer -load_pins [get_pins [get_full_name $drive]/A] -buffer_cell $delay_cell \
    -location [list $x $y] -buffer_name clock_trim_${name}_delay
}

# The cell of a trim pair, whose name insert_buffer has given a number
proc trim_cell {name part} {
  set found [get_cells -quiet clock_trim_${name}_${part}*]
  if {[llength $found] != 1} {
    error "[llength $found] cells for the $part of the trim pair at $name/clk"
  }
  return [get_full_name $found]
}

# The pair of masters that brings one partition's lead nearest the target
# against the given mean, and that lead. The present pair is kept unless
# another comes 0.01 ns nearer.
proc best_trim_pair {name clock insertion mean target} {
  set delay [trim_cell $name delay]
  set drive [trim_cell $name drive]
  set best [list [get_property [get_cells $delay] ref_name] [get_property [get_cells $drive] ref_name]]
  set best_lead [expr {$mean - [pin_arrival $name/clk $clock] - $insertion}]
  foreach delay_cell $::trim_delays {
    foreach drive_cell $::trim_drives {
      replace_cell $delay $delay_cell
      replace_cell $drive $drive_cell
      set lead [expr {$mean - [pin_arrival $name/clk $clock] - $insertion}]
      if {abs($lead - $target) < abs($best_lead - $target) - 0.01} {
        set best [list $delay_cell $drive_cell]
        set best_lead $lead
      }
    }
  }
  replace_cell $delay [lindex $best 0]
  replace_cell $drive [lindex $best 1]
  return [list $best $best_lead]
}

# Sizes the lead chain at the root of the top's register tree (instances
# named partition_lead_*, all on one rung of the delay ladder) and the trim
# pair of each partition together, for the smallest largest distance of any
# partition's lead from the target. The chain moves every partition's lead
# and each pair its own. Returns the number of cells given a new master.
proc size_partition_clocks {master clock target label} {
  set insertion [partition_insertion $master]
  set chain [get_cells -quiet partition_lead_*]
  set partitions [lmap inst [get_cells -filter "ref_name == $master"] {get_full_name $inst}]
  set start [dict create]
  foreach cell $chain {
    dict set start [get_full_name $cell] [get_property $cell ref_name]
  }
  foreach name $partitions {
    foreach part {delay drive} {
      set cell [trim_cell $name $part]
      dict set start $cell [get_property [get_cells $cell] ref_name]
    }
  }
  set mean [top_register_mean $clock]
  foreach name $partitions {
    puts [format "%s: %s lead %.3f ns" $label $name [expr {$mean - [pin_arrival $name/clk $clock] - $insertion}]]
  }

  set rungs [expr {[llength $chain] ? $::delay_ladder : [list {}]}]
  set best_cost ""
  foreach rung $rungs {
    foreach cell $chain {
      replace_cell [get_full_name $cell] $rung
    }
    set mean [top_register_mean $clock]
    set pairs [dict create]
    set cost 0.0
    foreach name $partitions {
      lassign [best_trim_pair $name $clock $insertion $mean $target] pair lead
      dict set pairs $name [list $pair $lead]
      set cost [expr {max($cost, abs($lead - $target))}]
    }
    puts [format "%s: chain %s, leads %s ns" $label [expr {$rung eq {} ? "none" : $rung}] \
      [join [lmap name $partitions {format %.3f [lindex [dict get $pairs $name] 1]}] " "]]
    if {$best_cost eq "" || $cost < $best_cost - 0.01} {
      set best_cost $cost
      set best_rung $rung
      set best_pairs $pairs
    }
  }

  foreach cell $chain {
    replace_cell [get_full_name $cell] $best_rung
  }
  set mean [top_register_mean $clock]
  foreach name $partitions {
    lassign [dict get $best_pairs $name] pair lead
    replace_cell [trim_cell $name delay] [lindex $pair 0]
    replace_cell [trim_cell $name drive] [lindex $pair 1]
    set final [expr {$mean - [pin_arrival $name/clk $clock] - $insertion}]
    puts [format "%s: %s lead %.3f ns with %s" $label $name $final [join $pair /]]
    # A new master must leave the parasitics as they were: the same cells
    # must read the same lead again.
    if {abs($final - $lead) > 0.01} {
      error [format "%s: %s read %.3f ns and then %.3f ns with the same cells" $label $name $lead $final]
    }
  }
  set changed 0
  dict for {cell master} $start {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      incr changed
    }
  }
  puts [format "%s: %d cells changed, largest distance from %.3f ns %.3f ns" $label $changed $target $best_cost]
  return $changed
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

proc fabric_lag {short long} {
  return [expr {-[shift_gap $short $long]}]
}

# Steps the cells of a delay chain (instances named prefix*) one rung at a
# time along a ladder of delays, while each step brings the value that
# measure returns, which grows with the chain's delay, nearer to target, and
# stops within tolerance. Returns the number of steps.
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
