# SETTINGS
if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }   ;# drives every SE pin
if {![info exists ::scan_nonscan]} { set ::scan_nonscan {} }               ;# instance patterns, netlist names

set block [ord::get_db_block]
set db [ord::get_db]

# A level whose enable is retimed takes it from the net on an instance pin
# ({INSTANCE PIN} in ::scan_enable_pin) rather than from the port.
if {[info exists ::scan_enable_pin]} {
  lassign $::scan_enable_pin enable_inst enable_pin
  set inst [$block findInst $enable_inst]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $enable_pin]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 902 "scan swap: no net on $enable_inst/$enable_pin"
  }
  set enable_net [$iterm getNet]
} else {
  set enable_term [$block findBTerm $::scan_enable_port]
  if {$enable_term eq "NULL"} {
    utl::error FLW 901 "scan swap: no port $::scan_enable_port"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::scan_enable_port]
    $enable_term connect $enable_net
  }
}

# FLOPS TO SWAP
# DFFHQNxN and SDFHxN share D, CLK and QN, and both store D uninverted.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} $master_name -> size suffix]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $::scan_nonscan {
    if {[string match $pattern [string map {\\ ""} $name]]} { set skip 1; break }
  }
  if {$skip} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFH${size}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan swap: $master_name has no scan twin SDFH${size}_$suffix"
  }
  lappend swapped [list $inst $twin]
}

# SWAP
# The twin has two more pins, so the instance is made anew under its own name.
# SI loops back to the flop's own QN until the chains are stitched.
foreach pair $swapped {
  lassign $pair inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  set output_net [dict get $nets QN]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  $scan_inst setDoNotTouch $dont_touch
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DFFHQN* [[$inst getMaster] getName]] && $name ni $kept} { incr left }
}
if {$left} {
  utl::error FLW 903 "scan swap: $left DFFHQN flops are left unswapped"
}
utl::info FLW 904 "scan swap: [llength $swapped] flops swapped to SDFH, [llength $kept] kept non-scan"

if {[info exists ::scan_swap_report]} {
  set report [open $::scan_swap_report w]
  puts $report "swapped [llength $swapped]"
  puts $report "kept [llength $kept]"
  foreach name [lsort $kept] { puts $report "kept $name" }
  close $report
}
