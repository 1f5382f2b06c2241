# BUMP FEED POINTS
# Bumps at BUMP_PITCH_UM over the whole strip, VDD and VSS alternating in
# both directions. Each bump feeds its rail at points every 2 um along the
# M9 straps of its net under its pad; these are the sign-off's sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr { int($::env(BUMP_PITCH_UM) * $dbu) }]
set half_pad [expr { int($::env(BUMP_PAD_UM) * $dbu / 2) }]
set columns [expr { int(([$die dx]) / $pitch) }]
set rows [expr { int(([$die dy]) / $pitch) }]
set x0 [expr { [$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { [$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2 }]

set m9 [[[ord::get_db] getTech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox getTechLayer] == $m9 && ![$sbox isVia] && [$sbox getDY] > [$sbox getDX] } {
        dict lappend straps $net_name [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

set points {VDD {} VSS {}}
set bumps 0
for { set i 0 } { $i < $columns } { incr i } {
  for { set j 0 } { $j < $rows } { incr j } {
    set net_name [expr { ($i + $j) % 2 ? "VSS" : "VDD" }]
    set x [expr { $x0 + $i * $pitch }]
    set y [expr { $y0 + $j * $pitch }]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x low high
      if { abs($strap_x - $x) > $half_pad } {
        continue
      }
      for { set point [expr { $y - $half_pad }] } { $point <= $y + $half_pad } { incr point [expr { 2 * $dbu }] } {
        if { $point >= $low && $point <= $high } {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} \
            [expr { $strap_x / double($dbu) }] [expr { $point / double($dbu) }]]
          incr found
        }
      }
    }
    if { !$found } {
      utl::error FLW 921 "Bump $net_name at [expr { $x / $dbu }] [expr { $y / $dbu }] lies over no M9 strap of its net."
    }
    incr bumps
  }
}

file mkdir [file dirname $::env(POWER_SOURCES_FILE)]
set out [open $::env(POWER_SOURCES_FILE) w]
puts $out "# Written by flow/core/bumps.tcl: $bumps bumps at $::env(BUMP_PITCH_UM) um, feed points on M9 under each pad."
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "]\n\]"
}
close $out
puts "Bumps $bumps ($columns x $rows), feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]]"
