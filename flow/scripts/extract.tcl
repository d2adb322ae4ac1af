source $::env(SCRIPTS)/open.tcl

# Each loaded corner gets the extraction with its capacitance factor.
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set scale [cap_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
