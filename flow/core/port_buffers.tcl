set block [ord::get_db_block]

# GENERATED CLOCK POINTS
# The timing-driven placer strips every buffer that is not dont_touch. The
# shift phases are defined on buffer outputs, so those buffers are kept.
foreach clock [get_clocks -quiet shift_phase*] {
  foreach pin [get_property $clock sources] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}

# PORT BUFFERS
# Every port meets a buffer before any other cell or tile pin. buffer_ports
# leaves out ports under case analysis and clock inputs, so the ports that
# still reach a tile pin directly are buffered one by one.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set reaches_tile 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] isBlock] } {
      set reaches_tile 1
    }
  }
  if { !$reaches_tile } {
    continue
  }
  set name [$bterm getName]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  if { [$bterm getIoType] == "INPUT" } {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $name \
      -buffer_name port_in_$base -net_name port_in_$base
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports $name] \
      -buffer_name port_out_$base -net_name port_out_$base
  }
  incr added
}
puts "Buffered $added more ports that reached a tile pin directly"

# CONTROL PORT BUFFERS
# The VC head and credit inputs fan out across the strip to both request
# banks and both credit halves, which a BUFx2 drives with slews near 200 ps.
# Their buffers take CONTROL_PORT_BUFFER_CELL instead, and keep it, because
# port buffers are never resized.
set control_master [[ord::get_db] findMaster $::env(CONTROL_PORT_BUFFER_CELL)]
set swapped 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(req_|credit_return)} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isBlock] && [[$inst getMaster] getName] == $::env(PORT_BUFFER_CELL) } {
      $inst swapMaster $control_master
      incr swapped
    }
  }
}
puts "Gave $swapped control port buffers $::env(CONTROL_PORT_BUFFER_CELL)"

# Keep the port buffers through the placer's buffer removal, and note the
# die pin that each one serves.
set port_masters [list $::env(PORT_BUFFER_CELL) $::env(CONTROL_PORT_BUFFER_CELL)]
set served {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isBlock] && [[$inst getMaster] getName] in $port_masters } {
      $inst setDoNotTouch 1
      lappend served [list $inst [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [$pin_box yMin] [$bterm getName]]
    }
  }
}
puts "Port buffers: [llength $served]"

# PORT BUFFER PLACEMENT
# The buffers of the north and south flit pins are fixed in the
# PORT_BUFFER_ROWS rows next to their edge, each as close below its pin as
# the row allows, so that every flit wire stays straight and the control
# logic keeps the rest of the channel. Buffers go in order of their pins' x,
# each to the row where it lands nearest its pin, skipping cells already
# fixed there (taps, the clock root).
set core [$block getCoreArea]
set row_count $::env(PORT_BUFFER_ROWS)
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set tile0 [[$block findInst u_tile0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set tile_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend tile_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]

# Spans of fixed cells by row
proc fixed_row_spans { block } {
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isFixed] && ![$inst isBlock] } {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }
  return $spans
}

# First free site at or after x in a row, past the fixed spans there.
proc past_fixed { spans y x width site_width } {
  if { [dict exists $spans $y] } {
    foreach span [dict get $spans $y] {
      lassign $span low high
      if { $x < $high && $x + $width > $low } {
        set x [expr { ($high + $site_width - 1) / $site_width * $site_width }]
      }
    }
  }
  return $x
}

foreach side {north south} {
  # Rows of this edge, nearest first: {y orient {{x0 x1} ..}}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { ($side == "north" && [$box yMin] < [$tile0 yMax]) || ($side == "south" && [$box yMax] > [$tile0 yMin]) } {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set edge_ys [lsort -integer [dict keys $rows]]
  if { $side == "north" } {
    set edge_ys [lreverse $edge_ys]
  }
  set ys [lrange $edge_ys 0 [expr { $row_count - 1 }]]

  set flit_wanted {}
  set control_wanted {}
  foreach entry $served {
    lassign $entry inst x y name
    if { ($side == "north") != ($y > $middle) || $x < [$tile0 xMin] } {
      continue
    }
    if { [string match *_flit* $name] } {
      lappend flit_wanted $entry
    } else {
      lappend control_wanted $entry
    }
  }

  # CONTROL PORT BUFFERS
  # The request, credit and grant pins and out_valid/out_class, about 300 on
  # each edge, lie in rows of at most 15 um over two channels. Their buffers
  # need about 110 um of row, so in the PORT_BUFFER_ROWS rows they spilled
  # into the flit rows and pushed the flit buffers of u_tile4 up to 5.7 um
  # east of their pins. They are fixed first, in the channel's rows from the edge
  # inwards, as many rows as they need. Each row is filled from the west
  # without gaps, and each buffer, in the order of its pin's x, goes to the
  # row whose next free site lies furthest west, so the buffers keep the
  # order of their pins.
  # Each buffer goes to the channel nearest its pin.
  set groups {}
  foreach entry $control_wanted {
    set x [lindex $entry 1]
    set nearest ""
    foreach west [lrange $tile_boxes 0 end-1] east [lrange $tile_boxes 1 end] {
      if { [lindex $east 0] <= [lindex $west 1] } {
        continue
      }
      set distance [expr { abs(([lindex $west 1] + [lindex $east 0]) / 2 - $x) }]
      if { $nearest == "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance [lindex $west 1] [lindex $east 0]]
      }
    }
    if { $nearest == "" } {
      utl::error FLW 943 "No channel between two tiles for the $side control pin [lindex $entry 3]."
    }
    dict lappend groups [lrange $nearest 1 2] $entry
  }
  dict for {gap control_wanted} $groups {
    lassign $gap gap_x0 gap_x1
    set spans [fixed_row_spans $block]
    set first [expr { ($gap_x0 + $site_width - 1) / $site_width * $site_width }]
    set last [expr { $gap_x1 / $site_width * $site_width }]

    # As many rows as the buffers fill to 95%, after the fixed cells there.
    # Each buffer keeps CONTROL_PORT_BUFFER_GAP free sites east of it for
    # the router's access to its pins.
    set gap_width [expr { $::env(CONTROL_PORT_BUFFER_GAP) * $site_width }]
    set needed 0
    foreach entry $control_wanted {
      incr needed [expr { [[[lindex $entry 0] getMaster] getWidth] + $gap_width }]
    }
    set control_ys {}
    set room 0
    foreach y $edge_ys {
      if { $room >= $needed / 0.95 } {
        break
      }
      lappend control_ys $y
      incr room [expr { $last - $first }]
      if { [dict exists $spans $y] } {
        foreach span [dict get $spans $y] {
          lassign $span low high
          incr room [expr { -max(0, min($high, $last) - max($low, $first)) }]
        }
      }
    }
    set cursor {}
    foreach y $control_ys {
      dict set cursor $y $first
    }
    set moved 0
    set depth 0
    foreach entry [lsort -integer -index 1 $control_wanted] {
      lassign $entry inst x
      set width [[$inst getMaster] getWidth]
      set best ""
      while { $best == "" } {
        set level 0
        foreach y $control_ys {
          set candidate [past_fixed $spans $y [dict get $cursor $y] $width $site_width]
          if { $candidate + $width <= $last } {
            set cost [expr { $candidate + $level * $site_width }]
            if { $best == "" || $cost < [lindex $best 0] } {
              set best [list $cost $y $candidate $level]
            }
          }
          incr level
        }
        # A further row where the ones taken are full
        if { $best == "" } {
          if { [llength $control_ys] == [llength $edge_ys] } {
            utl::error FLW 944 "No room left for control port buffer [$inst getName] in the $side rows of the channel."
          }
          set y [lindex $edge_ys [llength $control_ys]]
          lappend control_ys $y
          dict set cursor $y $first
        }
      }
      lassign $best cost y candidate level
      $inst setOrient [lindex [dict get $rows $y] 0 2]
      $inst setLocation $candidate $y
      $inst setPlacementStatus FIRM
      dict set cursor $y [expr { $candidate + $width + $gap_width }]
      set moved [expr { max($moved, abs($candidate + $width / 2 - $x)) }]
      set depth [expr { max($depth, $level + 1) }]
    }
    puts [format "Fixed %d control port buffers in the %s rows of the channel at x %.2f to %.2f um, %d rows deep, at most %.3f um from their pins" \
      [llength $control_wanted] $side [expr { $gap_x0 / double([$block getDbUnitsPerMicron]) }] \
      [expr { $gap_x1 / double([$block getDbUnitsPerMicron]) }] $depth [expr { $moved / double([$block getDbUnitsPerMicron]) }]]
  }

  # FLIT PORT BUFFERS
  set spans [fixed_row_spans $block]
  set cursor {}
  foreach y $ys {
    dict set cursor $y [lindex [dict get $rows $y] 0 0]
  }
  set moved 0
  foreach entry [lsort -integer -index 1 $flit_wanted] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set target [expr { ($x - $width / 2) / $site_width * $site_width }]
    set best ""
    foreach y $ys {
      set candidate [past_fixed $spans $y [expr { max($target, [dict get $cursor $y]) }] $width $site_width]
      set row_end [lindex [dict get $rows $y] end 1]
      if { $candidate + $width > $row_end } {
        continue
      }
      set cost [expr { abs($candidate - $target) }]
      if { $best == "" || $cost < [lindex $best 0] } {
        set best [list $cost $y $candidate]
      }
    }
    if { $best == "" } {
      utl::error FLW 941 "No room left for port buffer [$inst getName] in the $side rows."
    }
    lassign $best cost y candidate
    $inst setOrient [lindex [dict get $rows $y] 0 2]
    $inst setLocation $candidate $y
    $inst setPlacementStatus FIRM
    dict set cursor $y [expr { $candidate + $width }]
    set moved [expr { max($moved, $cost) }]
  }
  puts "Fixed [llength $flit_wanted] flit port buffers in the [llength $ys] $side rows, at most [expr { $moved / double([$block getDbUnitsPerMicron]) }] um from their pins"
}

# WEST EDGE PORT BUFFERS
# The buffers of the APB, scan, clock and reset pins are fixed in the west
# channel beside their pins, so that each drives or takes its long wire
# itself and never the pin's. Left to the placer, the scan output buffers
# sat beside the tiles and drove 400 um of wire to their pins. Each buffer
# goes to the row of its pin, or the nearest row with room, from the edge
# inwards.
set west_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= [$tile0 xMin] } {
    dict set west_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cursor {}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && ![$inst isBlock] && [dict exists $west_rows [$box yMin]] && [$box xMin] < [$tile0 xMin] } {
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {y span} $west_rows {
  dict set cursor $y [lindex $span 0]
}
set placed 0
set farthest 0
foreach entry [lsort -integer -index 2 $served] {
  lassign $entry inst x y
  if { $x > [$tile0 xMin] || [$inst isFixed] } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set pin_y $y
  set best ""
  dict for {row_y span} $west_rows {
    lassign $span low high orient
    set candidate [dict get $cursor $row_y]
    if { [dict exists $blocked $row_y] } {
      foreach block_span [lsort -integer -index 0 [dict get $blocked $row_y]] {
        lassign $block_span block_low block_high
        if { $candidate < $block_high && $candidate + $width > $block_low } {
          set candidate [expr { ($block_high + $site_width - 1) / $site_width * $site_width }]
        }
      }
    }
    if { $candidate + $width > $high } {
      continue
    }
    set cost [expr { abs($row_y + $row_height / 2 - $pin_y) + ($candidate - $low) }]
    if { $best == "" || $cost < [lindex $best 0] } {
      set best [list $cost $row_y $candidate $orient]
    }
  }
  if { $best == "" } {
    utl::error FLW 942 "No room left for port buffer [$inst getName] in the west channel."
  }
  lassign $best cost row_y candidate orient
  $inst setOrient $orient
  $inst setLocation $candidate $row_y
  $inst setPlacementStatus FIRM
  dict set cursor $row_y [expr { $candidate + $width }]
  set farthest [expr { max($farthest, $cost) }]
  incr placed
}
puts "Fixed $placed port buffers in the west channel, at most [expr { $farthest / double([$block getDbUnitsPerMicron]) }] um from their pins"
