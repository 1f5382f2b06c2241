# ROWS AND TAPS
# After fill every site of every row holds a cell, and every row keeps its
# end taps and the checkerboard's taps, one in each twice the tap distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_gap [expr {round(2 * $::env(TILE_TAP_DISTANCE) * $dbu)}]

set used [dict create]
set taps [dict create]
foreach inst [$block getInsts] {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  dict incr used $y $width
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend taps $y [list $x [expr {$x + $width}]]
  }
}

set open_rows 0
set bad_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set free [expr {[$box dx] - ([dict exists $used $y] ? [dict get $used $y] : 0)}]
  if {$free != 0} {
    incr open_rows
    utl::warn FLW 942 "fill: row [$row getName] has [expr {double($free) / $dbu}] um free"
  }
  set edges [lsort -integer -index 0 [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]]
  set end [$box xMin]
  set gap 0
  foreach edge $edges {
    set gap [expr {max($gap, [lindex $edge 0] - $end)}]
    set end [lindex $edge 1]
  }
  set gap [expr {max($gap, [$box xMax] - $end)}]
  if {![llength $edges] || $gap > $tap_gap || [lindex $edges 0 0] != [$box xMin] || $end != [$box xMax]} {
    incr bad_taps
    utl::warn FLW 943 "fill: row [$row getName] has [llength $edges] taps with a gap of [expr {double($gap) / $dbu}] um"
  }
}
if {$open_rows || $bad_taps} {
  utl::error FLW 944 "fill: $open_rows rows not full, $bad_taps rows without their taps"
}
utl::info FLW 945 "fill: [llength [$block getRows]] rows full, each with its taps"
