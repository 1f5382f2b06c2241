set start [clock milliseconds]
foreach name {DB BOUNDARY_REPORT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1001 "$name is not set."
  }
}
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set limit_pct [setting BOUNDARY_LIMIT_PCT 70]
set report_only [setting BOUNDARY_REPORT_ONLY 0]
set min_layer [setting MIN_ROUTING_LAYER M2]
set max_layer [setting MAX_ROUTING_LAYER M7]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

# MASTERS
# Registers are told by a clock pin, buffers and inverters by one signal
# input and one signal output.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $masters $master] } {
    continue
  }
  set inputs 0
  set outputs 0
  set register 0
  foreach mterm [$master getMTerms] {
    switch -- [$mterm getSigType] {
      CLOCK { set register 1 }
      POWER - GROUND { continue }
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  dict set masters $master [dict create block [$master isBlock] register $register \
    buffer [expr { !$register && ![$master isBlock] && $inputs == 1 && $outputs == 1 }]]
}

proc master_is { inst kind } {
  return [dict get $::masters [$inst getMaster] $kind]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Nets reached from the given nets through buffers and inverters, the given
# ones included.
proc through_buffers { nets } {
  set found {}
  set stack $nets
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lreplace $stack end end]
    if { [dict exists $found $net] } {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![master_is $inst buffer] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc nets_driven_by { patterns } {
  set nets {}
  foreach net [signal_nets] {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      continue
    }
    set name [plain_name [$driver getInst]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc tile_pin_nets { patterns } {
  set nets {}
  foreach net [signal_nets] {
    foreach iterm [$net getITerms] {
      if { ![master_is [$iterm getInst] block] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { [lsearch -glob $patterns $pin] < 0 } {
        continue
      }
      lappend nets $net
      break
    }
  }
  return $nets
}

proc port_nets { patterns } {
  set nets {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if { $net != "NULL" && [lsearch -glob $patterns [$bterm getName]] >= 0 } {
      lappend nets $net
    }
  }
  return $nets
}

# CLOCK NETS
# Every net with a register or tile clock pin, and back from there through
# every cell that drives only clock nets, as long as each load of the net
# is such a cell. The clock muxes' select inputs also feed the tiles'
# test_mode pins, so they stay out.
set clock_nets {}
foreach net [signal_nets] {
  if { [$net getSigType] == "CLOCK" } {
    dict set clock_nets $net 1
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      dict set clock_nets $net 1
      break
    }
  }
}
proc drives_only_clocks { inst } {
  if { [master_is $inst register] || [master_is $inst block] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && ([$iterm getNet] == "NULL" || ![dict exists $::clock_nets [$iterm getNet]]) } {
      return 0
    }
  }
  return 1
}
set stack [dict keys $clock_nets]
while { [llength $stack] } {
  set net [lindex $stack end]
  set stack [lreplace $stack end end]
  set driver [driver_iterm $net]
  if { $driver == "NULL" || ![drives_only_clocks [$driver getInst]] } {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if { ![$iterm isInputSignal] || $input == "NULL" || [dict exists $clock_nets $input] } {
      continue
    }
    set all_clock 1
    foreach load [$input getITerms] {
      if { [$load isInputSignal] && ![drives_only_clocks [$load getInst]] } {
        set all_clock 0
        break
      }
    }
    if { $all_clock } {
      dict set clock_nets $input 1
      lappend stack $input
    }
  }
}

# SCAN NETS
# The scan ports and tile scan pins, and every net whose loads are all scan
# enable or scan inputs of flops.
set scan_seeds [concat [port_nets {scan_*}] [tile_pin_nets {scan_*}]]
foreach net [signal_nets] {
  set loads 0
  set scan 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { [[$iterm getMTerm] getName] in {SE SI} && [master_is [$iterm getInst] register] } {
        incr scan
      }
    }
  }
  if { $loads && $loads == $scan } {
    lappend scan_seeds $net
  }
}

# PORT BUFFERS
# Kept cells with one input, one output and a port on one side. The nets on
# both sides of the buffers of the flit ports are counted as flits, those
# of every other port (requests, credits, grants, APB) as ports, where no
# group before them claims them.
set port_buffer_nets {flits {} ports {}}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set kind [expr { [string match *_flit* [$bterm getName]] ? "flits" : "ports" }]
  dict set port_buffer_nets $kind $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![master_is $inst buffer] || ![$inst isDoNotTouch] } {
      continue
    }
    foreach other [$inst getITerms] {
      if { [$other getNet] != "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND} } {
        dict set port_buffer_nets $kind [$other getNet] 1
      }
    }
  }
}

# GROUPS
# A net takes the first group that claims it, in this order. Only registers
# keep their names through synthesis, so the loop's groups are found by the
# registers that drive them and the buffers after those.
set group_order {clocks reset scan grants vc_heads requests command flits ports other}
set members [dict create]
dict set members clocks [dict keys $clock_nets]
dict set members reset [through_buffers [concat [nets_driven_by {u_rst_sync.rst_n_sync* u_rst_copy*}] \
  [lmap name {core_rst_n} { set net [$block findNet $name]; if { $net == "NULL" } continue; set net }]]]
dict set members scan [through_buffers $scan_seeds]
dict set members grants [through_buffers [concat [port_nets {gnt_*}] \
  [nets_driven_by {u_allocator.*match_* u_allocator.*accept* u_allocator.*gnt_*}]]]
dict set members vc_heads [through_buffers [nets_driven_by {u_tracker_*.vc_*}]]
dict set members requests [through_buffers [nets_driven_by {u_requests_*}]]
dict set members command [through_buffers [concat [tile_pin_nets {ctl_*}] [nets_driven_by {*.ctl_*}]]]
dict set members flits [concat [tile_pin_nets {in_flit* out_flit*}] [dict keys [dict get $port_buffer_nets flits]]]
dict set members ports [dict keys [dict get $port_buffer_nets ports]]
set group_of {}
set group_sizes {}
foreach group [lrange $group_order 0 end-1] {
  dict set group_sizes $group 0
  foreach net [dict get $members $group] {
    if { ![dict exists $group_of $net] } {
      dict set group_of $net $group
      dict incr group_sizes $group
    }
  }
}
dict set group_sizes other [expr { [llength [signal_nets]] - [dict size $group_of] }]

# LOOP REGION
# The region of the group that holds most of the allocator's cells, or the
# boxes that the loop region left when it was released after global
# placement.
set loop_group NULL
set most 0
foreach group [$block getGroups] {
  set count 0
  foreach inst [$group getInsts] {
    if { [string match u_allocator.* [plain_name $inst]] } {
      incr count
    }
  }
  if { $count > $most } {
    set most $count
    set loop_group $group
  }
}
set loop_boxes {}
if { $loop_group != "NULL" && [$loop_group getRegion] != "NULL" } {
  set loop_name [[$loop_group getRegion] getName]
  foreach box [[$loop_group getRegion] getBoundaries] {
    lappend loop_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set loop_source "region of group [$loop_group getName], which holds $most u_allocator cells"
} else {
  set property [odb::dbStringProperty_find $block region_boxes:loop]
  if { $property == "NULL" } {
    utl::error FLW 1002 "No group with a region holds the allocator's cells, and no loop region was released."
  }
  set loop_name loop
  set loop_boxes [$property getValue]
  set loop_source "released after global placement"
}
puts "Loop region $loop_name: [llength $loop_boxes] boxes, $loop_source"

proc subtract { intervals low high } {
  set left {}
  foreach interval $intervals {
    lassign $interval a b
    if { $high <= $a || $low >= $b } {
      lappend left $interval
      continue
    }
    if { $low > $a } {
      lappend left [list $a $low]
    }
    if { $high < $b } {
      lappend left [list $high $b]
    }
  }
  return $left
}

# Outline of the union of the boxes, as {h y x0 x1 side} and {v x y0 y1 side},
# where side is the outward normal. An edge piece is inside where another
# box covers the ground just beyond it.
proc outline { boxes } {
  set segments {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach edge [list [list h $y1 $x0 $x1 north] [list h $y0 $x0 $x1 south] \
                       [list v $x0 $y0 $y1 west] [list v $x1 $y0 $y1 east]] {
      lassign $edge orient at low high side
      set pieces [list [list $low $high]]
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        switch -- $side {
          north { set covers [expr { $oy0 <= $at && $oy1 > $at }]; set span [list $ox0 $ox1] }
          south { set covers [expr { $oy0 < $at && $oy1 >= $at }]; set span [list $ox0 $ox1] }
          west { set covers [expr { $ox0 < $at && $ox1 >= $at }]; set span [list $oy0 $oy1] }
          east { set covers [expr { $ox0 <= $at && $ox1 > $at }]; set span [list $oy0 $oy1] }
        }
        if { $covers } {
          set pieces [subtract $pieces {*}$span]
        }
      }
      foreach piece $pieces {
        lappend segments [list $orient $at {*}$piece $side]
      }
    }
  }
  return $segments
}

# CHANNELS
# The vertical channels are the gaps beside and between the tiles that hold
# rows; the long channels lie above and below the row of tiles.
set tiles {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if { ![llength $tiles] } {
  utl::error FLW 1003 "No tiles in the block."
}
set tile_y0 [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
set tile_y1 [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]
set gaps {}
set west_edge [$die xMin]
set west_name edge
foreach tile $tiles {
  lappend gaps [list $west_edge [[$tile getBBox] xMin] $west_name [plain_name $tile]]
  set west_edge [[$tile getBBox] xMax]
  set west_name [plain_name $tile]
}
lappend gaps [list $west_edge [$die xMax] $west_name edge]
set channels {}
foreach gap $gaps {
  lassign $gap x0 x1 west_name east_name
  if { $x1 <= $x0 } {
    continue
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $tile_y0 && [$box yMax] <= $tile_y1 } {
      lappend channels [list $x0 $x1 $west_name $east_name]
      break
    }
  }
}
puts "Vertical channels: [join [lmap channel $channels { format "%s|%s %s-%s um" [lindex $channel 2] [lindex $channel 3] [um [lindex $channel 0]] [um [lindex $channel 1]] }] {, }]"

# BOUNDARIES
# Each is {name orient at low high}: a horizontal line at y=at from x=low to
# high, or a vertical one at x=at.
set boundaries {}
foreach segment [outline $loop_boxes] {
  lassign $segment orient at low high side
  lappend boundaries [list "loop $side [expr { $orient == "h" ? "y" : "x" }] [um $at]" $orient $at $low $high]
}
foreach channel $channels {
  lassign $channel x0 x1 west_name east_name
  set name "$west_name|$east_name"
  foreach {long y0 y1 edge} [list north $tile_y1 [$die yMax] $tile_y1 south [$die yMin] $tile_y0 $tile_y0] {
    lappend boundaries [list "$name end $long" h $edge $x0 $x1]
    if { $x0 > [$die xMin] } {
      lappend boundaries [list "$long at $name west side" v $x0 $y0 $y1]
    }
    if { $x1 < [$die xMax] } {
      lappend boundaries [list "$long at $name east side" v $x1 $y0 $y1]
    }
  }
}

# BLOCKING SHAPES
# Power straps and their vias, the tiles' obstructions and power pins, and
# the block's routing obstructions, by layer. Placement blockages leave the
# tracks free and are not counted.
set layers {}
set low_level [[$tech findLayer $min_layer] getRoutingLevel]
set high_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= $low_level && [$layer getRoutingLevel] <= $high_level } {
    lappend layers $layer
  }
}
set shapes {}
proc add_shape { layer x0 y0 x1 y1 } {
  if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
    dict lappend ::shapes [$layer getName] [list $x0 $y0 $x1 $y1]
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        foreach shape [$sbox getViaBoxes] {
          add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      } else {
        add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc placed_box { inst box } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] ox oy
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0 { return [list [expr { $ox + $x0 }] [expr { $oy + $y0 }] [expr { $ox + $x1 }] [expr { $oy + $y1 }]] }
    MX { return [list [expr { $ox + $x0 }] [expr { $oy + $height - $y1 }] [expr { $ox + $x1 }] [expr { $oy + $height - $y0 }]] }
    MY { return [list [expr { $ox + $width - $x1 }] [expr { $oy + $y0 }] [expr { $ox + $width - $x0 }] [expr { $oy + $y1 }]] }
    R180 { return [list [expr { $ox + $width - $x1 }] [expr { $oy + $height - $y1 }] [expr { $ox + $width - $x0 }] [expr { $oy + $height - $y0 }]] }
  }
  utl::error FLW 1004 "[plain_name $inst] has orientation [$inst getOrient], which this report does not unfold."
}
set routing_names [lmap layer $layers { $layer getName }]
foreach tile $tiles {
  set master [$tile getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getName] in $routing_names } {
      add_shape $layer {*}[placed_box $tile $box]
    }
  }
}

# FREE TRACKS
# A track is free on a boundary where a wire of the layer's width can cross
# it at its spacing from every blocking shape. Only layers that run across
# the boundary count.
proc free_tracks { layer orient at low high } {
  set direction [$layer getDirection]
  if { ($orient == "h" && $direction != "VERTICAL") || ($orient == "v" && $direction != "HORIZONTAL") } {
    return {}
  }
  set grid [$::block findTrackGrid $layer]
  if { $grid == "NULL" } {
    utl::error FLW 1005 "No track grid on [$layer getName]."
  }
  set tracks [lsort -unique -integer [expr { $orient == "h" ? [$grid getGridX] : [$grid getGridY] }]]
  set margin [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set spans {}
  set name [$layer getName]
  if { [dict exists $::shapes $name] } {
    foreach shape [dict get $::shapes $name] {
      lassign $shape x0 y0 x1 y1
      if { $orient == "h" } {
        lassign [list $x0 $x1 $y0 $y1] along0 along1 across0 across1
      } else {
        lassign [list $y0 $y1 $x0 $x1] along0 along1 across0 across1
      }
      if { $across0 <= $at && $across1 >= $at && $along1 + $margin > $low && $along0 - $margin < $high } {
        lappend spans [list [expr { $along0 - $margin }] [expr { $along1 + $margin }]]
      }
    }
  }
  set total 0
  set free 0
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    incr total
    set blocked 0
    foreach span $spans {
      if { $track > [lindex $span 0] && $track < [lindex $span 1] } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      incr free
    }
  }
  return [list $total $free]
}

# NET CROSSINGS
# Each net is drawn as a star of straight lines from its driver to each
# load, at the pins' own shapes. A net counts once on a boundary that any of
# its lines crosses.
proc iterm_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc crosses { orient at low high x0 y0 x1 y1 } {
  if { $orient == "v" } {
    lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
  }
  if { ($y0 < $at) == ($y1 < $at) } {
    return 0
  }
  set x [expr { $x0 + ($at - $y0) * double($x1 - $x0) / ($y1 - $y0) }]
  return [expr { $x >= $low && $x <= $high }]
}

set counts {}
for { set index 0 } { $index < [llength $boundaries] } { incr index } {
  foreach group $group_order {
    dict set counts $index $group 0
  }
}
foreach net [signal_nets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && $driver == "" } {
      set driver [iterm_point $iterm]
    } else {
      lappend loads [iterm_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [$bterm getIoType] == "INPUT" && $driver == "" } {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if { $driver == "" } {
    set driver [lindex $loads 0]
    set loads [lrange $loads 1 end]
  }
  if { ![llength $loads] } {
    continue
  }
  set xs [concat [lindex $driver 0] [lmap point $loads { lindex $point 0 }]]
  set ys [concat [lindex $driver 1] [lmap point $loads { lindex $point 1 }]]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set group [expr { [dict exists $group_of $net] ? [dict get $group_of $net] : "other" }]
  set index -1
  foreach boundary $boundaries {
    incr index
    lassign $boundary name orient at low high
    if { $orient == "h" } {
      if { $y_low >= $at || $y_high < $at || $x_high < $low || $x_low > $high } {
        continue
      }
    } elseif { $x_low >= $at || $x_high < $at || $y_high < $low || $y_low > $high } {
      continue
    }
    foreach load $loads {
      if { [crosses $orient $at $low $high {*}$driver {*}$load] } {
        dict set counts $index $group [expr { [dict get $counts $index $group] + 1 }]
        break
      }
    }
  }
}

# TABLE
set columns {flits ports command vc_heads requests grants scan reset clocks other}
set lines {}
lappend lines "Boundary use on [file tail $::env(DB)]: nets crossing each boundary against its free tracks, limit $limit_pct%"
lappend lines "Loop region: $loop_name ($loop_source)"
lappend lines "Signal nets by group: [join [lmap column $columns { format "%s %d" $column [dict get $group_sizes $column] }] {, }]"
lappend lines "Tracks: [join $routing_names { }], those across the boundary only; blocked by power straps and vias, tile obstructions and power pins, routing obstructions"
lappend lines ""
set header [format "%-34s %-27s" boundary "span um"]
foreach column $columns {
  append header [format " %8s" $column]
}
append header [format " %6s %6s %7s" nets free use]
lappend lines $header
set over {}
set layer_lines {}
set index -1
foreach boundary $boundaries {
  incr index
  lassign $boundary name orient at low high
  set span [expr { $orient == "h" ? "x [um $low]-[um $high]" : "y [um $low]-[um $high]" }]
  set row [format "%-34s %-27s" $name $span]
  set total 0
  foreach column $columns {
    set count [dict get $counts $index $column]
    incr total $count
    append row [format " %8d" $count]
  }
  set free 0
  set by_layer {}
  foreach layer $layers {
    set tracks [free_tracks $layer $orient $at $low $high]
    if { [llength $tracks] } {
      incr free [lindex $tracks 1]
      lappend by_layer "[$layer getName] [lindex $tracks 1]/[lindex $tracks 0]"
    }
  }
  if { $free > 0 } {
    set use [expr { 100.0 * $total / $free }]
    set use_text [format %6.1f%% $use]
  } else {
    set use [expr { $total > 0 ? 1e9 : 0.0 }]
    set use_text [expr { $total > 0 ? "  none" : "   0.0%" }]
  }
  append row [format " %6d %6d %7s" $total $free $use_text]
  if { $use > $limit_pct } {
    append row "  OVER"
    lappend over "$name $span"
  }
  lappend lines $row
  lappend layer_lines [format "%-34s %-27s %s" $name $span [join $by_layer ", "]]
}
lappend lines "" "Free tracks by layer (free/all):" {*}$layer_lines
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
lappend lines "" [format "%d of %d boundaries over %s%%, %.1f s" [llength $over] [llength $boundaries] $limit_pct $seconds]
set text [join $lines \n]
puts $text
set channel [open $::env(BOUNDARY_REPORT) w]
puts $channel $text
close $channel

if { [llength $over] } {
  if { $report_only } {
    utl::warn FLW 1006 "[llength $over] boundaries over $limit_pct%, reported only: [join $over {; }]"
  } else {
    utl::error FLW 1007 "[llength $over] boundaries over $limit_pct%: [join $over {; }]"
  }
}
