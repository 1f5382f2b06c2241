# Boxes of a region in database units, from the region while it stands and
# from the block property that flow/core/release_regions.tcl leaves after
# global placement.
proc region_boxes { name } {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if { $region != "NULL" } {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
  }
  set property [odb::dbStringProperty_find $block region_boxes:$name]
  if { $property == "NULL" } {
    utl::error FLW 1221 "No $name region."
  }
  return [$property getValue]
}

# CORE CLOCK BINS
# The top's clk registers sit in the channels from the APB region to the
# east end of the loop region. One tree from a single tap over that span
# left 70 to 132 ps of skew between its leaves and up to 207 ps of slew at a
# register on the tree stage of the seventh placement, whatever the cluster
# settings. The span is cut into bins of at most CLOCK_BIN_UM of channel,
# each with a tap of its own at its middle, so that each leaf tree is short
# and the taps' delays are set one by one (flow/core/clock_tune.tcl).
# Returns {name x y} in microns for each bin, the same list before global
# placement, where the bins' sites are kept free, and before the tree.
proc core_bins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [expr { $::env(CLOCK_BIN_UM) * $dbu }]
  set x0 ""
  set x1 ""
  foreach name {apb loop} {
    foreach box [region_boxes $name] {
      lassign $box box_x0 box_y0 box_x1 box_y1
      set x0 [expr { $x0 eq "" ? $box_x0 : min($x0, $box_x0) }]
      set x1 [expr { $x1 eq "" ? $box_x1 : max($x1, $box_x1) }]
    }
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      lappend tiles [$inst getBBox]
    }
  }
  set tiles [lsort -command { apply { {a b} { expr { [$a xMin] - [$b xMin] } } } } $tiles]
  set tile_y0 [[lindex $tiles 0] yMin]
  set tile_y1 [[lindex $tiles 0] yMax]
  set south [expr { ([$core yMin] + $::env(PORT_BUFFER_ROWS) * $row_height + $tile_y0) / 2.0 }]
  set north [expr { ($tile_y1 + [$core yMax] - $::env(PORT_BUFFER_ROWS) * $row_height) / 2.0 }]

  set bins {}
  set count [expr { max(1, int(ceil(double($x1 - $x0) / $width))) }]
  set step [expr { double($x1 - $x0) / $count }]
  for { set k 0 } { $k < $count } { incr k } {
    set x [expr { $x0 + ($k + 0.5) * $step }]
    lappend bins [list clk_tap_south$k [expr { $x / $dbu }] [expr { $south / $dbu }]]
    lappend bins [list clk_tap_north$k [expr { $x / $dbu }] [expr { $north / $dbu }]]
  }
  # Vertical channels inside the span, two bins each.
  set channel 0
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    if { [$east xMin] - [$west xMax] < 2 * $row_height || [$west xMax] < $x0 || [$east xMin] > $x1 } {
      continue
    }
    set x [expr { ([$west xMax] + [$east xMin]) / 2.0 }]
    foreach part {0 1} {
      set y [expr { $tile_y0 + ($part * 2 + 1) * ($tile_y1 - $tile_y0) / 4.0 }]
      lappend bins [list clk_tap_channel${channel}_$part [expr { $x / $dbu }] [expr { $y / $dbu }]]
    }
    incr channel
  }
  return $bins
}

# The sites kept free for a bin's tap and its delay chain, in database units.
proc bin_box { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half [expr { int($::env(CLOCK_BIN_SITE_UM) * $dbu / 2) }]
  set low [expr { int($y * $dbu) - 2 * $row_height }]
  return [list [expr { int($x * $dbu) - $half }] $low [expr { int($x * $dbu) + $half }] [expr { $low + 4 * $row_height }]]
}
