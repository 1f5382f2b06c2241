# OUTLINE
# The tile spans the strip's height, and its width follows from the
# synthesized cell area at the target utilisation. The die width is a
# multiple of 0.432 um (8 sites, 12 M3 and 9 M5 tracks), so that every
# copy at the top sees the same sites and tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set width_step 0.432

set die_height $::env(TILE_HEIGHT)
set margin_x $::env(TILE_MARGIN_X)
set margin_y [expr {$::env(TILE_MARGIN_ROWS) * $row_height}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0) / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $margin_x) / $width_step) * $width_step}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 920 [format "tile outline %.3f x %.3f um from %.1f um2 of cells at %s%%" \
  $die_width $die_height $cell_area $::env(TILE_UTILIZATION)]
