proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Key coordinates of the floorplan in database units, from the die, the
# partition master and config.mk
proc top_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set part [[ord::get_db] findMaster zsd_part]
  set halo [um_to_dbu $::env(MACRO_HALO)]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # The notch is exactly a fifth of the die each way, as the floorplan check
  # measures it.
  dict set geometry notch_right [expr {[$die dx] / 5}]
  dict set geometry notch_top [expr {[$die dy] / 5}]

  # Partitions in a row along the top of the core
  set part_width [$part getWidth]
  set part_y [expr {[$core yMax] - [$part getHeight]}]
  set pitch [expr {$part_width + [um_to_dbu $::env(PART_CHANNEL)]}]
  for {set p 0} {$p < 4} {incr p} {
    dict set geometry part_x$p [expr {[um_to_dbu $::env(PART_LEFT)] + $p * $pitch}]
  }
  dict set geometry part_y $part_y
  dict set geometry part_width $part_width

  # Band strip under the partition halos, on whole rows
  set strip_top [expr {$part_y - $halo}]
  set strip_top [expr {[$core yMin] + (($strip_top - [$core yMin]) / $row_height) * $row_height}]
  dict set geometry strip_top $strip_top
  dict set geometry strip_bottom [expr {$strip_top - $::env(STRIP_ROWS) * $row_height}]

  # Left of the halo of u_part<STRIP_STEP_PART> the strip is only
  # STRIP_NARROW_ROWS high: the band registers stand right of it, and left of it
  # the strip carries only repeaters and the tree (about 10% full at 8 rows in
  # r16b).
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set step [expr {[dict get $geometry part_x$::env(STRIP_STEP_PART)] - $halo}]
  set step [expr {[$core xMin] + (($step - [$core xMin]) / $site_width) * $site_width}]
  dict set geometry strip_step $step
  dict set geometry strip_narrow_bottom [expr {$strip_top - $::env(STRIP_NARROW_ROWS) * $row_height}]

  # Right column, from the halo of u_part3 to the core edge
  dict set geometry column_left [expr {[dict get $geometry part_x3] + $part_width + $halo}]
  dict set geometry column_top [expr {[$core yMin] + $::env(COLUMN_ROWS) * $row_height}]
  return $geometry
}
