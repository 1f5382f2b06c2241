set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc micron { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# FLIT PINS ABOVE THEIR TILE PINS
# Each flit bit of the top meets exactly one tile pin. Its die pin takes the
# tile pin's track and layer on the facing die edge, so the wire runs
# straight across the channel through its port buffer.
set straight {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(in_flit|out_flit)\[(\d+)\]$} $name -> bus index] } {
    continue
  }
  set port [expr { $index / 512 }]
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "xbar_tile" } {
      set tile_pin $iterm
    }
  }
  if { $tile_pin == "" } {
    utl::error FLW 911 "$name reaches no tile pin."
  }
  set box [$tile_pin getBBox]
  set tile_box [[$tile_pin getInst] getBBox]
  set layer ""
  foreach mpin [[$tile_pin getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  if { [$box yMin] == [$tile_box yMin] } {
    set edge south
  } elseif { [$box yMax] == [$tile_box yMax] } {
    set edge north
  } else {
    utl::error FLW 912 "Tile pin [[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName] is on neither long edge."
  }
  if { ($port < 8) != ($edge == "north") } {
    utl::error FLW 913 "$name of port $port would leave on the $edge edge."
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set width [expr { [$box xMax] - [$box xMin] }]
  set length [expr { [$box yMax] - [$box yMin] }]
  if { $edge == "north" } {
    set y [expr { [$die yMax] - $length / 2 }]
  } else {
    set y [expr { [$die yMin] + $length / 2 }]
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [micron $x] [micron $y]] -pin_size [list [micron $width] [micron $length]]
  dict set straight $name 1
}
puts "Placed [dict size $straight] flit pins over their tile pins"

# CONTROL PINS OVER THE INNER CHANNELS
# Ports 0-7 on the north edge, 8-15 on the south, each port's pins together
# and the ports in order from west to east. The VC heads and grants serve
# the tracker and acceptors in the loop region, so their row is centred on
# the centre channel. Credits, out_valid and out_class serve the credit
# counters and flit control at the loop region's west end, so their row is
# centred on the channel between u_tile2 and u_tile3. With both in one row
# at the centre channel, the south end of that channel held half of the
# router's markers (runs/core-route-5.rst).
set per_port {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(req_valid|req_dest|req_class|gnt_valid|gnt_vc|credit_return|out_valid|out_class)\[(\d+)\]$} \
        $name -> bus index] } {
    continue
  }
  set bits [dict create req_valid 4 req_dest 16 req_class 8 gnt_valid 1 gnt_vc 2 \
    credit_return 4 out_valid 1 out_class 2]
  set port [expr { $index / [dict get $bits $bus] }]
  set kind [expr { [regexp {^(req_|gnt_)} $bus] ? "loop" : "unit" }]
  dict lappend per_port "$kind $port" $name
}

set tile2 [[$block findInst u_tile2] getBBox]
set tile3 [[$block findInst u_tile3] getBBox]
set tile4 [[$block findInst u_tile4] getBBox]
set row_centres [dict create unit [expr { ([$tile2 xMax] + [$tile3 xMin]) / 2 }] \
  loop [expr { ([$tile3 xMax] + [$tile4 xMin]) / 2 }]]
foreach side {north south} first {0 8} {
  foreach kind {unit loop} {
    set names {}
    for { set port $first } { $port < $first + 8 } { incr port } {
      lappend names {*}[lsort -dictionary [dict get $per_port "$kind $port"]]
    }

    # Alternate pins go to each layer, each row of pins centred on its channel.
    set layer_count [llength $::env(CONTROL_PIN_LAYERS)]
    set y [expr { $side == "north" ? [$die yMax] : [$die yMin] }]
    set index 0
    foreach layer_name $::env(CONTROL_PIN_LAYERS) {
      set pitch [expr { [[$tech findLayer $layer_name] getPitch] * $::env(CONTROL_PIN_TRACKS) }]
      set share [expr { ([llength $names] - $index + $layer_count - 1) / $layer_count }]
      set x [expr { [dict get $row_centres $kind] - $share * $pitch / 2 }]
      set low $x
      for { set pin $index } { $pin < [llength $names] } { incr pin $layer_count } {
        place_pin -pin_name [lindex $names $pin] -layer $layer_name \
          -location [list [micron $x] [micron $y]] -force_to_die_boundary
        set x [expr { $x + $pitch }]
      }
      puts "Placed $share $kind control pins on $layer_name of the $side edge from [micron $low] to [micron $x] um"
      incr index
    }
  }
}

# WEST EDGE
# Scan in the lower half next to the south channel, where the tiles' scan
# pins are; clocks and resets in the middle; APB above.
set west_groups {scan {} clock {} apb {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [dict exists $straight $name] || [regexp {^(req_|gnt_|credit_return|out_valid|out_class)} $name] } {
    continue
  }
  if { [regexp {^scan_(in|out)\[} $name] } {
    dict lappend west_groups scan $name
  } elseif { [regexp {^apb_} $name] } {
    dict lappend west_groups apb $name
  } else {
    dict lappend west_groups clock $name
  }
}
set west_layer [$tech findLayer $::env(WEST_PIN_LAYER)]
set west_pitch [expr { [$west_layer getPitch] * $::env(WEST_PIN_TRACKS) }]
set height [expr { [$die yMax] - [$die yMin] }]
foreach group {scan clock apb} start {0.05 0.45 0.6} {
  set y [expr { [$die yMin] + int($height * $start) }]
  foreach name [lsort -dictionary [dict get $west_groups $group]] {
    place_pin -pin_name $name -layer $::env(WEST_PIN_LAYER) \
      -location [list [micron [$die xMin]] [micron $y]] -force_to_die_boundary
    set y [expr { $y + $west_pitch }]
  }
  puts "Placed [llength [dict get $west_groups $group]] $group pins on the west edge up to [micron $y] um"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 914 "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]."
}
