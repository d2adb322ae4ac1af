source $::env(SCRIPTS)/open.tcl
source $::env(SCRIPTS)/setup_repair.tcl

set_dont_use $::env(DONT_USE_CELLS)

# READ CAPTURE AT THE MACRO PINS
# The read leaves about 0.95 ns for wire and skew, and A_DOUT may drive only
# 60 fF, but the placer spreads the capture registers along the logic. Each is
# put right over its A_DOUT pin and legalized there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set macro [$inst getBBox]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - 2 * $row_height}]
    } else {
      set y [$macro yMax]
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
        $flop setLocation [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}] $y
        incr moved
      }
    }
  }
}
puts "read capture registers moved to their SRAM pins: $moved"
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macro pins a tree of their own, which arrives apart
# from the registers that capture the read data. The SRAM clock pins are taken
# off here and hung on the branch of those registers once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins [list [[$iterm getMTerm] getName] [$iterm getNet]]
      $iterm disconnect
    }
  }
  lappend srams [list $inst $clock_pins]
}

# TREE
# scan_clk shares the functional tree (a second clock on the clk port, or the
# clock muxes at the top), which the tree builder refuses (CTS-0114). It is
# deleted for the build and comes back with the SDC below.
delete_clock [get_clocks -quiet scan_clk]
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -repair_clock_nets -apply_ndr none

# REGISTER TREE: COLUMN AND BAND SUBTREES (see register_tree.tcl)
source $::env(SCRIPTS)/register_tree.tcl
set column_leaves {}
if {[info exists ::env(REGISTER_TREE_COLUMN)] && $::env(REGISTER_TREE_COLUMN) ne ""} {
  set column_leaves [build_column_tree $::env(REGISTER_TREE_COLUMN) $::env(REGISTER_TREE_FANOUT)]
}

# SRAM BRANCHES
# The registers at A_DOUT sit on a few leaf buffers that share a parent. The
# SRAM gets a buffer of the same type on that parent, so that its clock and
# the capture clock leave one node through the same number of stages.
proc capture_leaves {inst} {
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        dict incr leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

set branch 0
foreach entry $srams {
  lassign $entry inst clock_pins
  set parents [dict create]
  set leaves [capture_leaves $inst]
  dict for {leaf count} $leaves {
    set parent [[$leaf findITerm A] getNet]
    dict incr parents $parent $count
  }
  if {[dict size $parents] == 0} {
    error "[$inst getName]: no capture register found at A_DOUT"
  }
  # The node that feeds most capture leaves and still has room for one more
  # load. At the top both SRAMs can draw on the same node.
  set parent NULL
  foreach {candidate count} [lsort -stride 2 -index 1 -integer -decreasing $parents] {
    if {[llength [$candidate getITerms]] - 1 < 8} {
      set parent $candidate
      break
    }
  }
  if {$parent eq "NULL"} {
    error "[$inst getName]: every clock node of its capture leaves already drives 8 pins"
  }
  set leaf [lindex [dict keys $leaves] 0]

  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_branch_$branch"]
  set net [odb::dbNet_create $block "sram_clock_$branch"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin $clock_pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  set box [[$inst findITerm [lindex [lindex $clock_pins 0] 0]] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock from %s, %d capture registers on %d leaves" [$inst getName] \
    [$parent getName] [tcl::mathop::+ {*}[dict values $leaves]] [dict size $leaves]]
  incr branch
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the SDC
# measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_corners "after the tree: "
report_clock_latency > $::env(BUILD_DIR)/reports/cts_latency.rpt
file delete $::env(BUILD_DIR)/reports/cts_sram_read.rpt
foreach entry $srams {
  set pins [get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "direction == output"]
  report_checks -through $pins -format full_clock_expanded -scenes slow \
    >> $::env(BUILD_DIR)/reports/cts_sram_read.rpt
}

if {[llength $column_leaves]} {
  balance_column_tree $column_leaves $::env(REGISTER_TREE_TOLERANCE)
}

# PARTITION TRIMS
# The ECO stage sizes these pairs for each partition's lead on the extracted
# wires (see clock_balance.tcl).
source $::env(SCRIPTS)/clock_balance.tcl
if {[info exists ::env(PARTITION_TRIM)] && [llength $::env(PARTITION_TRIM)]} {
  lassign $::env(PARTITION_TRIM) master delay_cell drive_cell
  foreach inst [get_cells -filter "ref_name == $master"] {
    add_partition_trim [get_full_name $inst] $delay_cell $drive_cell
  }
  estimate_parasitics -placement
}

# PARTITION LEAD
# The beats run from the top edge straight into the partitions, with no row
# for a hold buffer on the way, and their budget counts from the mean clock
# arrival at the top's registers. With the two equal, the beats missed hold by
# 0.42 ns at the slow corner. Delay cells therefore go in at the root of the
# top's register tree until the partitions' registers lead that mean by the
# given time. A partition's own insertion delay is the clock tree path of its
# Liberty view.
if {[llength $::env(PARTITION_LEAD)]} {
  lassign $::env(PARTITION_LEAD) master clock target
  set root [get_cells clkbuf_regs_0_$clock]
  set root_pin [get_pins [get_full_name $root]/A]
  set origin [[$block findInst [get_full_name $root]] getLocation]
  set location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
  set lead [partition_lead $master $clock]
  puts [format "partition lead: %.3f ns" $lead]
  set count 0
  while {$lead < $target && $count < 10} {
    set cell [expr {$target - $lead > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
    insert_buffer -load_pins $root_pin -buffer_cell $cell -location $location -buffer_name partition_lead_$count
    estimate_parasitics -placement
    set previous $lead
    set lead [partition_lead $master $clock]
    if {$lead <= $previous} {
      error "partition lead: $cell at the register tree root gained nothing"
    }
    incr count
  }
  puts [format "partition lead: %d delay cells, %.3f ns" $count $lead]
}

# SHIFT BALANCE
# In shift scan_clk drives both trees through the clock muxes, so the shorter
# tree is built up to the mean latency of the longer one with delay cells at
# its mux output. Both are measured on scan_clk at the slow corner.
if {[llength $::env(SHIFT_BALANCE)]} {
  lassign $::env(SHIFT_BALANCE) mux_name short long
  set mux [$block findInst $mux_name]
  set output [get_nets -of_objects [get_pins [get_name [get_cells $mux_name]]/X]]
  set location [list [expr {[lindex [$mux getLocation] 0] / double($dbu)}] [expr {[lindex [$mux getLocation] 1] / double($dbu)}]]
  set gap [shift_gap $short $long]
  puts [format "shift: %s tree %.3f ns shorter than %s" $short $gap $long]
  set count 0
  while {$gap > 0.1 && $count < 40} {
    set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
    insert_buffer -net $output -buffer_cell $cell -location $location -buffer_name shift_balance_$count
    estimate_parasitics -placement
    set gap [shift_gap $short $long]
    incr count
  }
  puts [format "shift: %d delay cells, %.3f ns left" $count $gap]
}

# REPAIR
repair_design
repair_setup $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_corners
report_design_area
write_db $::env(OUT_DB)
