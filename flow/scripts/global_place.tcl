source $::env(SCRIPTS)/open.tcl

set_dont_use $::env(DONT_USE_CELLS)

set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
# The timing-driven iterations run repair_design and keep its buffers once the
# overflow is below PLACE_KEEP_RESIZE (the tool's default when unset). In the
# top they added 15% of cell area before 9_repair buffered the same long nets
# again, and the column did not route (global route: 115,085 overflows after
# 50 iterations). With 0 the repair only weights the nets.
set keep_resize {}
if {[info exists ::env(PLACE_KEEP_RESIZE)] && $::env(PLACE_KEEP_RESIZE) ne ""} {
  set keep_resize [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)]
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability {*}$keep_resize

# Cells fixed by the floorplan and hard blockages over rows only steer global
# placement. They are released now, for repair and legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {![$blockage isSoft]
        && min([$box xMax], [$other xMax]) > max([$box xMin], [$other xMin])
        && min([$box yMax], [$other yMax]) > max([$box yMin], [$other yMin])} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT_DB)
