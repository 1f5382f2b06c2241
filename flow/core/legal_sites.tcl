# LEGAL SITES
# A clock cell goes to the row nearest the point that has a free span for
# it, searching outwards along the row, and is fixed. Only fixed cells count
# as taken: before global placement the rest are not placed yet, and after
# it the detailed placement moves them off the clock cells. The caller sets
# ::block, ::dbu and ::site_width and calls fixed_spans first.
proc fixed_spans {} {
  set ::taken_spans {}
  foreach inst [$::block getInsts] {
    if { [$inst isFixed] && ![$inst isBlock] } {
      set box [$inst getBBox]
      dict lappend ::taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free { row_y low high } {
  if { ![dict exists $::taken_spans $row_y] } {
    return 1
  }
  foreach span [dict get $::taken_spans $row_y] {
    if { $low < [lindex $span 1] && $high > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

proc fix_at { inst x y } {
  set width [[$inst getMaster] getWidth]
  set target_x [expr { int($x * $::dbu) }]
  set target_y [expr { int($y * $::dbu) }]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs([$box yMin] - $target_y) }] [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  }
  set best ""
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row distance_y row_x0 row_x1 row_y orient
    if { $best ne "" && $distance_y >= [lindex $best 0] } {
      break
    }
    if { $target_x < $row_x0 - 20 * $::dbu || $target_x > $row_x1 + 20 * $::dbu } {
      continue
    }
    set start [expr { max($row_x0, min($row_x1 - $width, $target_x)) }]
    set start [expr { $row_x0 + ($start - $row_x0) / $::site_width * $::site_width }]
    for { set step 0 } { $step < 2000 } { incr step } {
      set found ""
      foreach candidate [list [expr { $start + $step * $::site_width }] [expr { $start - $step * $::site_width }]] {
        if { $candidate >= $row_x0 && $candidate + $width <= $row_x1 && [span_free $row_y $candidate [expr { $candidate + $width }]] } {
          set found $candidate
          break
        }
      }
      if { $found ne "" } {
        set cost [expr { $distance_y + abs($found - $target_x) }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $found $row_y $orient]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 1205 "No free site for [$inst getName]."
  }
  lassign $best - place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken_spans $place_y [list $place_x [expr { $place_x + $width }]]
}
