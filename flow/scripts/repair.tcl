source $::env(SCRIPTS)/open.tcl

set_dont_use $::env(DONT_USE_CELLS)

# TIE CELLS
# Floorplanning gave every constant input its own tie cell, which is one for
# each flop without a reset. Loads in the same square of the grid now share one
# cell, up to the fanout limit, placed at the centre of their pins for
# legalization.
proc tie_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

set square [expr {round($::env(TIE_SHARE_DISTANCE) * $dbu)}]
set fanout $::env(TIE_MAX_FANOUT)
set ties_before [tie_cells]
set tie_count_before [llength $ties_before]
set tie_area_before [cell_area $ties_before]
set tie_loads [dict create]
foreach inst $ties_before {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [list [[$inst getMaster] getName] [expr {$x / $square}] [expr {$y / $square}]]
      dict lappend tie_loads $key [list $iterm $inst $net $x $y]
    }
  }
}

dict for {key loads} $tie_loads {
  set loads [lsort -integer -index 4 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    lassign [lindex $group 0] iterm keeper tie_net
    set x_sum 0
    set y_sum 0
    foreach load [lrange $group 1 end] {
      lassign $load iterm inst net x y
      $iterm disconnect
      $iterm connect $tie_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    foreach load $group {
      incr x_sum [lindex $load 3]
      incr y_sum [lindex $load 4]
    }
    set count [llength $group]
    $keeper setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
}
set ties_after [tie_cells]
puts [format "tie cells: %d (%.0f um2) before sharing, %d (%.0f um2) after" \
  $tie_count_before $tie_area_before [llength $ties_after] [cell_area $ties_after]]

# PARTITION OUTPUT REPEATERS
# A partition drives its outputs through a sg13g2_buf_1. In r17b the scan
# output of u_part0 ran 670 um to the first repeater and read 1.47 ns of slew
# at 0.233 pF, and its setup moved by 1.2 ns with 0.4 ns of clock lead. Every
# partition output whose nearest load is farther than the given reach gets a
# repeater in the strip row under its pin.
if {[info exists ::env(PARTITION_REPEATER)] && [llength $::env(PARTITION_REPEATER)]} {
  lassign $::env(PARTITION_REPEATER) master cell reach
  set reach [expr {round($reach * $dbu)}]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [$net isDoNotTouch]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        set other [$load getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      foreach bterm [$net getBTerms] {
        set other [$bterm getBBox]
        set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest <= $reach} {
        continue
      }
      set below [expr {[[$inst getBBox] yMin] - $halo - $row_height}]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$below / double($dbu)}]] \
        -buffer_name partition_repeater_$repeaters
      incr repeaters
    }
  }
  puts "partition outputs: $repeaters repeaters"
}

estimate_parasitics -placement

# ELECTRICAL
# Ports that run straight into a partition pin, with no row between them,
# keep their plain wire.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(UNBUFFERED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}
buffer_ports
repair_design

# SETUP
# Hold waits for the clock tree, since ideal clocks show none of the skew.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

global_connect
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUT_DB)
