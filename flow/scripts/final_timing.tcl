# Timing summary of the final database, in a session that has read the
# extraction (EARLY_SPEF) before the SDC. Writes TIMING_SUMMARY and the path,
# electrical and latency reports next to it.
source $::env(SCRIPTS)/open.tcl
set report_dir [file dirname $::env(TIMING_SUMMARY)]

# Read again after the SDC, whose port loads the timer otherwise leaves out
# of the reduced net models built before them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EARLY_SPEF)_$corner.spef
}

set summary [open $::env(TIMING_SUMMARY) w]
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

close $summary
