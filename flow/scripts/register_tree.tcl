# REGISTER TREE OF THE TOP: COLUMN AND BAND SUBTREES
# Procedures for clock_tree.tcl, which calls them after clock_tree_synthesis
# when REGISTER_TREE_COLUMN names the hardened block master (at the top).
#
# The top's registers lie in an L: the band under the partitions and the
# column right of them. The tree builder's H-tree spreads its branch points
# evenly over the bounding box of that L and gives each branch the same
# number of sinks. Branch points over the partitions are legalized into the
# band and take leaves from far away: in r28 the SRAM capture leaves hung
# from a buffer at x = 3,067 um for sinks at x = 5,472 um, on a net of
# 2,541 um with 1.02 ns of slew after routing, and the register clock spread
# at global route was 1.25 ns at slow.
#
# Here the register tree's leaf buffers (and any register that hangs on an
# upper node directly) are taken off the H-tree's upper levels, found from
# the tree's root down. The column's are hung on a subtree of their own,
# built by recursive bisection (at most REGISTER_TREE_FANOUT loads a node, so
# that an SRAM branch can still join a node), and fed from the root net
# through a column root buffer at the column's foot. With REGISTER_TREE_BAND
# the others get a bisection tree of their own on the root net too. Long
# wires are repaired like the tree's own, the buffers left without loads are
# removed, and delay goes in ahead of the column root until the column's
# leaves arrive with the others (within REGISTER_TREE_TOLERANCE ns of their
# mean, slow corner, placement estimates).

proc column_region {master} {
  global block
  set x0 {}
  set y0 {}
  set y1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMax] > $x0} { set x0 [$box xMax] }
    if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
  }
  if {$x0 eq ""} {
    error "column tree: no instance of $master"
  }
  return [list $x0 $y0 $y1]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most $fanout items ({inst x y}) by bisection at the median of
# the longer side of their bounding box.
proc bisect {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [bisect [lrange $sorted $half end] $fanout]]
}

proc is_dummy_load {inst} {
  return [string match clkload* [$inst getName]]
}

# Loads of a net that are not the tree builder's dummy loads
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_dummy_load [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
  }
  return [concat $loads [$net getBTerms]]
}

# Mean rise of core_clk at the column's leaf inputs and at the others', slow
# corner, in ns
proc column_arrivals {column_leaves} {
  sta::worst_slack_cmd max
  set column {}
  set others {}
  foreach inst [get_cells clkbuf_leaf_*] {
    set vertex [lindex [[get_pins [get_full_name $inst]/A] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk slow]} {
      continue
    }
    set arrival [expr {[dict get $times core_clk slow] * 1e9}]
    if {[get_full_name $inst] in $column_leaves} {
      lappend column $arrival
    } else {
      lappend others $arrival
    }
  }
  if {![llength $column] || ![llength $others]} {
    error "column tree: no leaf arrivals ([llength $column] column, [llength $others] others)"
  }
  return [list [expr {[tcl::mathop::+ {*}$column] / [llength $column]}] \
               [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

# Buffers over the given leaves ({inst x y}), level by level, each at the
# centre of its loads, up to a single node, which is returned.
proc hang_subtree {leaves fanout prefix master_cell} {
  global block
  set level $leaves
  set depth 0
  set count 0
  while {[llength $level] > 1} {
    set next {}
    foreach group [bisect $level $fanout] {
      set buffer [odb::dbInst_create $block $master_cell "clkbuf_${prefix}_${depth}_$count"]
      set net [odb::dbNet_create $block "clknet_${prefix}_${depth}_$count"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
      foreach item $group {
        [[lindex $item 0] findITerm [lindex $item 3]] connect $net
      }
      $buffer setLocation [expr {$x - [$master_cell getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend next [list $buffer $x $y A]
      incr count
    }
    set level $next
    incr depth
  }
  puts "$prefix subtree: [llength $leaves] leaves, $count buffers in $depth levels"
  return [lindex $level 0 0]
}

proc build_column_tree {master fanout} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [column_region $master] x0 y0 y1

  set root_buffer [$block findInst clkbuf_0_core_clk_tree_regs]
  if {$root_buffer eq "NULL"} {
    error "column tree: no register tree root clkbuf_0_core_clk_tree_regs"
  }
  set tap [[$root_buffer findITerm X] getNet]

  # The register tree's leaf buffers, and the registers that hang on an
  # upper node directly, found from the root down, as {inst x y pin}
  set sinks {}
  set nets [list $tap]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_dummy_load $inst]} {
        continue
      }
      set name [$inst getName]
      lassign [inst_center $inst] x y
      if {[string match clkbuf_leaf_* $name]} {
        lappend sinks [list $inst $x $y A]
      } elseif {[string match clkbuf_* $name] || [string match wire* $name]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks [list $inst $x $y [[$iterm getMTerm] getName]]
      }
    }
  }
  set leaves {}
  set band {}
  foreach sink $sinks {
    lassign $sink inst x y
    if {$x >= $x0 && $y >= $y0 && $y <= $y1} {
      lappend leaves $sink
    } else {
      lappend band $sink
    }
  }
  if {[llength $leaves] < 2} {
    error "column tree: [llength $leaves] leaf buffers in the column"
  }
  set master_cell [$root_buffer getMaster]

  # Off the old tree
  set column_leaves {}
  foreach leaf $leaves {
    lassign $leaf inst x y pin
    [$inst findITerm $pin] disconnect
    lappend column_leaves [$inst getName]
  }

  set top [hang_subtree $leaves $fanout column $master_cell]
  # The column root stands at the column's foot, nearest the tap.
  set root [odb::dbInst_create $block $master_cell clkbuf_column_root]
  set root_net [odb::dbNet_create $block clknet_column_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $tap
  [$root findITerm X] connect $root_net
  [$top findITerm A] connect $root_net
  $root setLocation $x0 [expr {$y0 - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $root setPlacementStatus PLACED
  puts "column tree: [llength $leaves] leaf buffers and registers of the column on a subtree of their own"

  # With REGISTER_TREE_BAND, the other leaves get a bisection tree too, in
  # place of the H-tree's upper levels, hung on the tap at their centre.
  if {[info exists ::env(REGISTER_TREE_BAND)] && $::env(REGISTER_TREE_BAND)} {
    foreach sink $band {
      lassign $sink inst x y pin
      [$inst findITerm $pin] disconnect
    }
    set band_top [hang_subtree $band $fanout band $master_cell]
    [$band_top findITerm A] connect $tap
    puts "column tree: [llength $band] other leaf buffers and registers on a bisection tree"
  }

  # Buffers left without loads, and their dummy loads
  set removed 0
  while {1} {
    set doomed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[is_dummy_load $inst] || (![string match clkbuf_* $name] && ![string match wire* $name])} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && [llength [real_loads $net]]} {
        continue
      }
      lappend doomed $inst $net
    }
    if {![llength $doomed]} {
      break
    }
    foreach {inst net} $doomed {
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[is_dummy_load [$iterm getInst]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "column tree: $removed buffers and dummy loads without loads removed"

  repair_clock_nets
  detailed_placement
  return $column_leaves
}

# Run once the SDC has been read with the tree marked as built.
proc balance_column_tree {column_leaves tolerance} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findInst clkbuf_column_root]
  estimate_parasitics -placement
  lassign [column_arrivals $column_leaves] column others
  puts [format "column tree: column leaves %.3f ns, others %.3f ns" $column $others]
  set root_pin [get_pins clkbuf_column_root/A]
  set location [list [expr {[lindex [$root getLocation] 0] / double($dbu)}] \
                     [expr {[lindex [$root getLocation] 1] / double($dbu)}]]
  set inserted 0
  while {$others - $column > $tolerance && $inserted < 20} {
    set cell [expr {$others - $column > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
    insert_buffer -load_pins $root_pin -buffer_cell $cell -location $location \
      -buffer_name column_delay_$inserted
    estimate_parasitics -placement
    set previous $column
    lassign [column_arrivals $column_leaves] column others
    if {$column <= $previous} {
      error "column tree: $cell ahead of the column root gained nothing"
    }
    incr inserted
  }
  if {$column - $others > $tolerance} {
    puts [format "column tree: column leaves %.3f ns after the others' mean" [expr {$column - $others}]]
  }
  puts [format "column tree: %d delay cells, column leaves %.3f ns, others %.3f ns" \
    $inserted $column $others]
}
