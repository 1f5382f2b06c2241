# SETTINGS
if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }
if {![info exists ::scan_in_port]} { set ::scan_in_port scan_in }          ;# bus, one bit a chain
if {![info exists ::scan_out_port]} { set ::scan_out_port scan_out }
if {![info exists ::scan_max_length]} { set ::scan_max_length 400 }
if {![info exists ::scan_balance_pct]} { set ::scan_balance_pct 10 }
if {![info exists ::scan_axis]} { set ::scan_axis x }                      ;# chains are stripes across this axis
if {![info exists ::scan_not_last]} { set ::scan_not_last {} }             ;# patterns of flops that end no chain
if {![info exists ::scan_port_buffer]} { set ::scan_port_buffer BUFx2_ASAP7_75t_R }
if {![info exists ::scan_chain_first]} { set ::scan_chain_first 0 }        ;# port bit of the first chain
foreach name {scan_chain_count scan_chain_file} {
  if {![info exists ::$name]} { utl::error FLW 910 "scan stitch: set ::$name first" }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set count $::scan_chain_count
set die [$block getDieArea]
set core [$block getCoreArea]

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port {block base index} {
  set term [$block findBTerm "${base}\[$index\]"]
  if {$term eq "NULL"} { utl::error FLW 911 "scan stitch: no port ${base}\[$index\]" }
  return $term
}

proc scan_port_place {block term} {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# A buffer for a scan port, placed at the pin and left to legalisation.
proc scan_buffer {block master name place} {
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  lassign $place x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_is_buffer {inst} {
  set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}
}

proc scan_single_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return NULL }
  set inst [[lindex $loads 0] getInst]
  if {![scan_is_buffer $inst]} { return NULL }
  return $inst
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set buffer_master [$db findMaster $::scan_port_buffer]
if {$buffer_master eq "NULL"} { utl::error FLW 912 "scan stitch: no cell $::scan_port_buffer" }

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  # SE may sit behind the enable's buffer tree by now.
  set se [$inst findITerm SE]
  if {![string match SDF* [[$inst getMaster] getName]] || $se eq "NULL"} continue
  if {[$se getNet] eq "NULL"} { utl::error FLW 919 "scan stitch: SE of [$inst getName] is open" }
  if {![$inst isPlaced]} { utl::error FLW 913 "scan stitch: [$inst getName] is not placed" }
  lappend flops [list $inst {*}[scan_centre $inst]]
}
set total [llength $flops]
if {$total < $count} { utl::error FLW 914 "scan stitch: $total scan flops for $count chains" }

# STRIPES
# Flops are cut by position along the axis into stripes of equal count, and
# each stripe runs out along one lane and back along the other, so that a
# chain starts and ends at the edge that holds its ports.
set along [expr {$::scan_axis eq "x" ? 1 : 2}]
set across [expr {3 - $along}]
set flops [lsort -integer -index $along [lsort -integer -index $across $flops]]

set ports {}
for {set chain $::scan_chain_first} {$chain < $::scan_chain_first + $count} {incr chain} {
  set place [scan_port_place $block [scan_port $block $::scan_in_port $chain]]
  set position [expr {[llength $place] ? [lindex $place [expr {$along - 1}]] : $chain}]
  lappend ports [list $chain $position]
}
set ports [lsort -integer -index 1 [lsort -integer -index 0 $ports]]

set chains [dict create]
set start 0
for {set stripe 0} {$stripe < $count} {incr stripe} {
  set end [expr {($stripe + 1) * $total / $count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set chain [lindex $ports $stripe 0]
  set place [scan_port_place $block [scan_port $block $::scan_in_port $chain]]
  if {[llength $place]} {
    set edge [lindex $place [expr {$across - 1}]]
  } else {
    set edge [expr {$across == 2 ? [$core yMin] : [$core xMin]}]
  }
  set middle [expr {$across == 2 ? ([$die yMin] + [$die yMax]) / 2 : ([$die xMin] + [$die xMax]) / 2}]
  set outward [expr {$edge <= $middle ? "-increasing" : "-decreasing"}]
  set inward [expr {$edge <= $middle ? "-decreasing" : "-increasing"}]

  set half [expr {[llength $members] / 2}]
  set order [concat \
    [lsort -integer $outward -index $across [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer $inward -index $across [lrange $members $half end]]]
  set order [lmap member $order { lindex $member 0 }]

  # A flop of the not-last list trades places with the nearest one before it.
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    set name [string map {\\ ""} [[lindex $order $position] getName]]
    set barred 0
    foreach pattern $::scan_not_last {
      if {[string match $pattern $name]} { set barred 1; break }
    }
    if {!$barred} break
  }
  if {$position < 0} { utl::error FLW 915 "scan stitch: every flop of chain $chain is on the not-last list" }
  if {$position != $last} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }
  dict set chains $chain $order
}

# LENGTH AND BALANCE
set lengths [lmap {chain order} $chains { llength $order }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $::scan_max_length} {
  utl::error FLW 916 "scan stitch: a chain of $longest flops is over $::scan_max_length"
}
if {100.0 * ($longest - $shortest) > $::scan_balance_pct * $longest} {
  utl::error FLW 917 "scan stitch: chains of $shortest to $longest flops are not within $::scan_balance_pct%"
}

# WIRING
# SDFH has only QN, so each flop's SI takes the inverted value of the flop
# before it. The chain file gives each flop's parity against scan_in.
set ties {}
dict for {chain order} $chains {
  set in_term [scan_port $block $::scan_in_port $chain]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "${::scan_in_port}_net_$chain"]
    $in_term connect $in_net
  }
  set buffer [scan_single_buffer $in_net]
  if {$buffer eq "NULL"} {
    set buffer [scan_buffer $block $buffer_master "scan_in_buffer_$chain" [scan_port_place $block $in_term]]
    [$buffer findITerm A] connect $in_net
    set head [odb::dbNet_create $block "scan_in_chain_$chain"]
    [$buffer findITerm Y] connect $head
  } else {
    set head [[$buffer findITerm Y] getNet]
  }

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_term [scan_port $block $::scan_out_port $chain]
  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [scan_driver $out_net]}]
  if {$driver ne "NULL" && [scan_is_buffer $driver]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old ne "NULL"} { lappend ties $old }
  } else {
    if {$out_net ne "NULL"} {
      $out_term disconnect
      lappend ties $out_net
    }
    set buffer [scan_buffer $block $buffer_master "scan_out_buffer_$chain" [scan_port_place $block $out_term]]
    [$buffer findITerm A] connect $previous
    set tail [odb::dbNet_create $block "scan_out_chain_$chain"]
    [$buffer findITerm Y] connect $tail
    $out_term connect $tail
  }
}

# The flow's port buffering skips scan_en, which the functional constraints
# hold constant, so it gets its buffer here, ahead of its whole tree.
set enable_term [$block findBTerm $::scan_enable_port]
set enable_net [$enable_term getNet]
if {[scan_single_buffer $enable_net] eq "NULL"} {
  set buffer [scan_buffer $block $buffer_master "scan_enable_buffer" [scan_port_place $block $enable_term]]
  set tree [odb::dbNet_create $block "scan_enable_tree"]
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $tree
}

# Tie cells that drove the unstitched scan outputs
foreach net [lsort -unique $ties] {
  set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} { incr others }
    }
    if {!$others} { odb::dbInst_destroy $driver }
  }
  odb::dbNet_destroy $net
}

# CHAIN FILE
file mkdir [file dirname $::scan_chain_file]
set file [open $::scan_chain_file w]
puts $file "\{"
puts $file "  \"design\": \"[$block getName]\","
puts $file "  \"scan_enable\": \"$::scan_enable_port\","
puts $file "  \"parity\": \"inversions from scan_in to the flop's stored value, modulo 2; scan_out adds one more\","
puts $file "  \"chains\": \["
set index 0
dict for {chain order} $chains {
  set length [llength $order]
  puts $file "    \{"
  puts $file "      \"scan_in\": \"${::scan_in_port}\[$chain\]\","
  puts $file "      \"scan_out\": \"${::scan_out_port}\[$chain\]\","
  puts $file "      \"length\": $length,"
  puts $file "      \"scan_out_parity\": [expr {$length % 2}],"
  puts $file "      \"flops\": \["
  set position 0
  foreach inst $order {
    set separator [expr {$position < $length - 1 ? "," : ""}]
    puts $file "        \[\"[string map {\\ ""} [$inst getName]]\", [expr {$position % 2}]\]$separator"
    incr position
  }
  puts $file "      \]"
  puts $file "    \}[expr {[incr index] < $count ? "," : ""}]"
}
puts $file "  \]"
puts $file "\}"
close $file

utl::info FLW 918 "scan stitch: $total flops in $count chains of $shortest to $longest, written to $::scan_chain_file"

# The new port buffers join the supplies by the grid's connection rules.
global_connect
