source $::env(SCRIPTS)/open.tcl

set build $::env(BUILD_DIR)
set report_dir $build/reports

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
# final.spef is the extraction as it comes (typical); each loaded corner gets
# its own copy with the capacitance scaled by its factor in RC_CAP_SCALE.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
write_spef $build/final_typ.spef
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set scale [cap_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/final_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/final_$corner.spef
}

# TIMING
set summary [open $report_dir/final.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-5s setup %.3f ns  tns %.3f ns  hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes $corner \
    -fields {slew cap fanout} -digits 3 > $report_dir/final_${corner}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes $corner \
    -fields {slew cap fanout} -digits 3 > $report_dir/final_${corner}_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_latency > $report_dir/final_clock_latency.rpt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cells %d, cell area %.0f um2" $cells $cell_area]
close $summary
puts [read [open $report_dir/final.rpt]]
