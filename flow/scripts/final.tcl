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
# TIMING
# The summary comes from a session of its own that reads the extraction
# before the SDC, so that the port budget references are chosen on the
# extracted wires, as in sign-off.
exec env IN_DB=$build/final.odb EARLY_SPEF=$build/final TIMING_SUMMARY=$report_dir/final_timing.rpt \
  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(SCRIPTS)/final_timing.tcl \
  > $build/logs/15_final_timing.log 2>@ stderr
set file [open $report_dir/final_timing.rpt]
set timing [read $file]
close $file
set summary [open $report_dir/final.rpt w]
puts -nonewline $summary $timing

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
