# Tile origins and die size from the tile's outline and the channel widths.
# Tiles sit on a grid that lines up every vertical track layer up to the top
# routing layer, so the tile's own tracks continue into the channels.
proc core_geometry {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set tile [$db findMaster xbar_tile]
  if { $tile == "NULL" } {
    utl::error FLW 901 "No master xbar_tile is loaded."
  }
  set dbu [$tech getDbUnitsPerMicron]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  set quantum 1
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > $top_level } {
      continue
    }
    if { [$layer getDirection] == "VERTICAL" } {
      set pitch [$layer getPitch]
      set a $quantum
      set b $pitch
      while { $b != 0 } {
        set t [expr { $a % $b }]
        set a $b
        set b $t
      }
      set quantum [expr { $quantum / $a * $pitch }]
    }
  }

  set site NULL
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set row [$site getHeight]
  set site_width [$site getWidth]

  set width [$tile getWidth]
  set height [$tile getHeight]
  set micron $dbu
  set west [expr { int($::env(CHANNEL_WEST_UM) * $micron) / $quantum * $quantum }]
  set gap [expr { int($::env(TILE_GAP_UM) * $micron) }]
  set step [expr { ($width + $gap + $quantum - 1) / $quantum * $quantum }]
  set centre_limit [expr { int($::env(CHANNEL_CENTRE_UM) * $micron) }]
  set inner_limit [expr { int($::env(CHANNEL_INNER_UM) * $micron) }]
  # Tiles 2 and 3, 3 and 4, and 4 and 5 stand apart by the inner and centre
  # channels, which give the loop region its vertical tracks. The other
  # tiles abut on the track grid.
  set origins [list $west]
  for { set k 1 } { $k < 8 } { incr k } {
    set east [expr { [lindex $origins end] + $width }]
    switch -- $k {
      3 - 5 { set origin [expr { ($east + $inner_limit) / $quantum * $quantum }] }
      4 { set origin [expr { ($east + $centre_limit) / $quantum * $quantum }] }
      default { set origin [expr { [lindex $origins end] + $step }] }
    }
    lappend origins $origin
  }
  # The core ends on a whole site, just past the last tile.
  set die_width [expr { ([lindex $origins 7] + $width + $site_width - 1) / $site_width * $site_width }]

  set south [expr { int($::env(CHANNEL_SOUTH_UM) * $micron) / $row * $row }]
  set north_limit [expr { int($::env(CHANNEL_NORTH_UM) * $micron) }]
  set die_height [expr { ($south + $height + $north_limit) / $row * $row }]

  return [dict create dbu $dbu quantum $quantum row $row \
    tile_width $width tile_height $height origins $origins tile_y $south \
    die_width $die_width die_height $die_height]
}
