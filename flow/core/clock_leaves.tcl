# TREE BUFFERS AT THEIR LOADS
# The legaliser keeps a cell out of a region unless the cell is a member of
# it. The tree builder's buffers belong to no region, so on the tree stage
# of the tenth placement every one of them stood outside the regions, most
# in the port buffer rows at the die's edges, up to 124 um from the
# registers of the vertical channels, and 625 register clock pins were
# over 60 ps of slew at TT. Each buffer joins the region that holds the
# middle of its loads and is placed there. The leaves go first, so that
# each buffer above them follows its moved loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_middle { inst } {
  set xs {}
  set ys {}
  foreach iterm [[output_net $inst] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

proc region_at { x y } {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return $region
      }
    }
  }
  return NULL
}

# Levels above the registers
set buffers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [output_net $inst] ne "NULL" } {
    dict set buffers [$inst getName] $inst
  }
}
set level {}
set pending [dict keys $buffers]
while { [llength $pending] } {
  set waiting {}
  foreach name $pending {
    set height 1
    set ready 1
    foreach iterm [[output_net [dict get $buffers $name]] getITerms] {
      set load [[$iterm getInst] getName]
      if { [$iterm isOutputSignal] || ![dict exists $buffers $load] } {
        continue
      }
      if { ![dict exists $level $load] } {
        set ready 0
        break
      }
      set height [expr { max($height, [dict get $level $load] + 1) }]
    }
    if { $ready } {
      dict set level $name $height
    } else {
      lappend waiting $name
    }
  }
  if { [llength $waiting] == [llength $pending] } {
    utl::error FLW 1241 "Clock buffers in a loop: [lrange $waiting 0 4]"
  }
  set pending $waiting
}

set joined {}
set order [lsort -integer -stride 2 -index 1 $level]
foreach {name height} $order {
  set inst [dict get $buffers $name]
  lassign [load_middle $inst] x y
  set region [region_at $x $y]
  if { $region ne "NULL" && [$inst getGroup] eq "NULL" } {
    set groups [$region getGroups]
    if { [llength $groups] != 1 } {
      utl::error FLW 1242 "Region [$region getName] has [llength $groups] groups, not one."
    }
    [lindex $groups 0] addInst $inst
    dict incr joined [$region getName]
  }
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { int($x - [$master getWidth] / 2.0) }] [expr { int($y - [$master getHeight] / 2.0) }]
}
detailed_placement

# Farthest buffer from its loads
set farthest 0.0
set far_name ""
foreach {name height} $order {
  set inst [dict get $buffers $name]
  lassign [load_middle $inst] x y
  set box [$inst getBBox]
  set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu }]
  if { $distance > $farthest } {
    set farthest $distance
    set far_name $name
  }
}
puts [format "Clock leaves: %d tree buffers placed at their loads, joined %s; farthest %s, %.1f um from its loads" \
  [dict size $buffers] $joined $far_name $farthest]
