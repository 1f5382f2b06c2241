read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# OPEN LAYERS
# The tile routes its signals below OPEN_LAYER, which holds only its supply
# straps. The whole-layer obstruction is taken off that layer, so that the
# top routes between the straps, which the LEF keeps as pin shapes. Any
# signal wire or via on the layer stops the abstract.
if { [info exists ::env(OPEN_LAYER)] } {
  set open_layer $::env(OPEN_LAYER)
  set file [open $::env(DEF)]
  set def [read $file]
  close $file
  set nets_start [string first "\nNETS " $def]
  set nets_end [string first "\nEND NETS" $def]
  if { $nets_start < 0 || $nets_end < 0 } {
    utl::error FLW 950 "No NETS section in $::env(DEF)."
  }
  set nets [string range $def $nets_start $nets_end]
  set level [string range $open_layer 1 end]
  set crossing [regexp -all "\\s${open_layer}\\s|VIA[expr {$level - 1}]${level}\\M" $nets]
  if { $crossing } {
    utl::error FLW 947 "$crossing signal wires or vias on $open_layer."
  }

  set file [open $::env(LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set dropped 0
  for { set k 0 } { $k < [llength $lines] } { incr k } {
    set line [lindex $lines $k]
    if { [string trim $line] == "OBS" } {
      set in_obs 1
    } elseif { $in_obs && [string trim $line] == "END" } {
      set in_obs 0
    }
    if { $in_obs && [regexp "^\\s*LAYER $open_layer ;" $line] } {
      incr k
      while { [regexp {^\s*RECT } [lindex $lines $k]] } {
        incr k
        incr dropped
      }
      incr k -1
      continue
    }
    lappend kept $line
  }
  if { $dropped == 0 } {
    utl::error FLW 948 "No obstruction on $open_layer to take off."
  }
  set file [open $::env(LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  utl::info FLW 949 "abstract: $dropped obstruction on $open_layer taken off"
}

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
