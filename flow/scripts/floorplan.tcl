source $::env(SCRIPTS)/open.tcl

# DIE AND CORE
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# TRACKS
# Metal1 to Metal5 get the cells' own grid (0.48 by 0.42) in both directions,
# because the platform's tracks miss the pin grid and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 tracks stand 3.28 um apart, its minimum width and spacing
# (1.64 um each), so that wires on neighbouring tracks keep the spacing rule.
# At the technology LEF's pitch of 2.28 um they stand 0.64 um apart: the
# router then works with tracks that it may not fill side by side, and in
# r35 the top's ECO routing stayed at TopMetal1 spacing misses over u_out_buf
# through all 64 iterations. Only the top routes on TopMetal1.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIE CELLS AND SYNTHESIS BUFFERS
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI
remove_buffers

if {[file exists $::env(LEVEL_DIR)/floorplan.tcl]} {
  source $::env(LEVEL_DIR)/floorplan.tcl
}

report_design_area
write_db $::env(OUT_DB)
