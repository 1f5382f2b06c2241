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
      lappend served [list $inst [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [$pin_box yMin]]
    }
  }
}
puts "Port buffers: [llength $served]"

# PORT BUFFER PLACEMENT
# The buffers of the north and south pins are fixed in the PORT_BUFFER_ROWS
# rows next to their edge, each as close below its pin as the row allows, so
# that every flit wire stays straight and the control logic keeps the rest
# of the channel. Buffers go in order of their pins' x, each to the row where
# it lands nearest its pin, skipping cells already fixed there (taps).
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set width [$master getWidth]
set row_count $::env(PORT_BUFFER_ROWS)
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set tile0 [[$block findInst u_tile0] getBBox]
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
  set ys [lsort -integer [dict keys $rows]]
  if { $side == "north" } {
    set ys [lreverse $ys]
  }
  set ys [lrange $ys 0 [expr { $row_count - 1 }]]

  # Blocked spans in those rows: the taps
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isFixed] && [$box yMin] in $ys } {
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set wanted {}
  foreach entry $served {
    lassign $entry inst x y
    if { ($side == "north") == ($y > $middle) && $x >= [$tile0 xMin] } {
      lappend wanted $entry
    }
  }
  set wanted [lsort -integer -index 1 $wanted]

  set cursor {}
  foreach y $ys {
    dict set cursor $y [lindex [dict get $rows $y] 0 0]
    dict set spans $y [expr { [dict exists $blocked $y] ? [lsort -integer -index 0 [dict get $blocked $y]] : {} }]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set moved 0
  foreach entry $wanted {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set target [expr { ($x - $width / 2) / $site_width * $site_width }]
    set best ""
    foreach y $ys {
      set candidate [expr { max($target, [dict get $cursor $y]) }]
      foreach span [dict get $spans $y] {
        lassign $span low high
        if { $candidate < $high && $candidate + $width > $low } {
          set candidate [expr { ($high + $site_width - 1) / $site_width * $site_width }]
        }
      }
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
  puts "Fixed [llength $wanted] port buffers in the [llength $ys] $side rows, at most [expr { $moved / double([$block getDbUnitsPerMicron]) }] um from their pins"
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
