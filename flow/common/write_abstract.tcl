read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# PIN ORDER
# Each edge from its west or south end, with layer and centre in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= [$die yMax] - $dbu} {
        set edge N
        set along $x
      } elseif {$y <= [$die yMin] + $dbu} {
        set edge S
        set along $x
      } elseif {$x <= [$die xMin] + $dbu} {
        set edge W
        set along $y
      } else {
        set edge E
        set along $y
      }
      lappend pins [list $edge $along [$term getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set file [open $::env(PINS) w]
puts $file [format "%-4s %-5s %-22s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {N S W E} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $file [format "%-4s %-5d %-22s %-5s %10.3f %10.3f" $edge $order $name $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr order
  }
}
close $file
utl::info FLW 946 "abstract: [llength $pins] pin shapes in the pin order"
