set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile3 [[$block findInst u_tile3] getBBox]
set tile4 [[$block findInst u_tile4] getBBox]
set centre_x [expr { ([$tile3 xMax] + [$tile4 xMin]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CONTROL REGION
# The tracker, credit counters and flit control of each side, the
# allocator's schedulers and accept logic and the logic between them share
# one region: a stretch of the north and of the south channel, centred on the
# centre channel. The flops of these units are found by their names.
# Synthesis leaves the logic between flops unnamed (_123_), and unless it is
# held the placer spreads it over the whole length of both channels. The
# placer then puts ports 0-7 north and 8-15 south, next to their pins, and
# the signals between the halves cross the strip over u_tile3 and u_tile4.
set members {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst isFixed] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_(tracker|credit|flit_ctrl)_(north|south)\.} $name]
       || [regexp {^u_allocator\.} $name] || [regexp {^_\d+_$} $name] } {
    lappend members $inst
  }
}
if { ![llength $members] } {
  utl::error FLW 931 "No control cells were found."
}
set area 0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}

set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region control]
foreach inst $members {
  $group addInst $inst
}

# Each stretch takes half the cells at CONTROL_DENSITY.
foreach side {north south} {
  if { $side == "north" } {
    set y0 [expr { [$tile3 yMax] + $row_height }]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr { [$tile3 yMin] - $row_height }]
  }
  set length [expr { $area / 2 / $::env(CONTROL_DENSITY) / ($y1 - $y0) }]
  set x0 [expr { int($centre_x - $length / 2) }]
  set x1 [expr { int($centre_x + $length / 2) }]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  puts [format "Control region, $side: %.2f to %.2f um, %.2f um high" \
    [expr { $x0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }]]
}
puts [format "Control region: %d cells, %.1f um2" [llength $members] [expr { $area / $dbu / $dbu }]]
