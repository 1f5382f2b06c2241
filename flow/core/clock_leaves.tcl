# TREE BUFFERS AT THEIR LOADS
# The tree builder sets its buffers at the middle of its clusters before
# they are legal, and on the tenth placement, with the regions still
# standing, the legaliser moved every one out of them, leaf buffers up to
# 124 um from their registers (625 register clock pins over 60 ps of slew
# at TT). Each buffer is placed again at the middle of its loads before one
# legalisation, the leaves first, so that each buffer above them follows its
# moved loads.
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

set order [lsort -integer -stride 2 -index 1 $level]
foreach {name height} $order {
  set inst [dict get $buffers $name]
  lassign [load_middle $inst] x y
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
puts [format "Clock leaves: %d tree buffers placed at their loads; farthest %s, %.1f um from its loads" \
  [dict size $buffers] $far_name $farthest]
