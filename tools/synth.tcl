# ARGUMENTS
set options [dict create -blackbox {} -vt {RVT LVT SLVT} -threads 4 -max_slvt_pct 28 \
  -effort medium -platform $::env(FLOW_HOME)/platforms/asap7 -leak_price {}]
foreach {name value} $argv {
  if {$name ni {-top -rtl -sdc -out -blackbox -vt -threads -max_slvt_pct -effort -platform -leak_price}} {
    error "synth.tcl: unknown option $name"
  }
  dict set options $name $value
}
foreach name {-top -rtl -sdc -out} {
  if {![dict exists $options $name]} { error "synth.tcl: $name is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
set platform [dict get $options -platform]
file mkdir $out

# LIBRARIES
# Slow corner only; the first Vt named gives the time unit and the flops.
set vt_tags [dict create RVT R LVT L SLVT SL]
set libraries {}
set cell_lefs {}
foreach vt [dict get $options -vt] {
  set tag [dict get $vt_tags $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set_thread_count [dict get $options -threads]
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library {*}$cell_lefs
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops must have an SDFH twin for the scan swap, so DFFHQx4 and the other
# flops without one are barred. Scan flops and clock gates come only from the
# source or the swap after the floorplan. DFFASRHQN stays free because the
# reset synchronisers, which are never scanned, need a flop with a clear.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* \
  SDF* ICG* DHL* DLL*]

# REGISTERS
# Registers keep their names and polarity, so that the equivalence check
# and the scan swap see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set read_options [list -top $top]
foreach module [dict get $options -blackbox] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[dict get $options -rtl]
link_design $top

# Instantiated clock gates stay even where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Later files add to the first, such as a synthesis-only allowance.
foreach sdc [dict get $options -sdc] {
  read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
# -leak_price: the share by which the leakiest twin of a cell counts as
# larger than its others (gatesyn's figure, 0.04 by default).
if {[dict get $options -leak_price] ne {}} {
  set_layout_estimate -figures [list leak_price [dict get $options -leak_price]]
}
synthesize -effort [dict get $options -effort] -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v

# SUMMARY
set total 0
set flops 0
set gates 0
set area 0.0
set by_vt [dict create R 0 L 0 SL 0]
# Black boxes have no area and are left out of the counts.
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in [dict get $options -blackbox]} { continue }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
  if {[regexp {^ICG} $master]} { incr gates }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { dict incr by_vt $tag }
}
set slvt_pct [expr {100.0 * [dict get $by_vt SL] / max($total, 1)}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" $total]
puts $summary [format "flops %d" $flops]
puts $summary [format "clock_gates %d" $gates]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "rvt %d" [dict get $by_vt R]]
puts $summary [format "lvt %d" [dict get $by_vt L]]
puts $summary [format "slvt %d" [dict get $by_vt SL]]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "worst_slack_ps %s" [worst_slack -max]]
close $summary

if {$slvt_pct > [dict get $options -max_slvt_pct]} {
  error [format "SLVT share %.1f%% is over %s%%" $slvt_pct [dict get $options -max_slvt_pct]]
}
