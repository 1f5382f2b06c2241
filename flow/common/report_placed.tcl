read_db $::env(ODB)

# TIMING SETUP
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# SLACK
# Clocks are ideal until the tree is built.
foreach {corner side check} {slow max setup fast min hold} {
  line [format "%s_wns_ps %.1f" $check [worst_slack -$side -corner $corner]]
  line [format "%s_tns_ps %.1f" $check [total_negative_slack -$side -corner $corner]]
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds [dict create tap 0 scan_flop 0 flop 0 clock_gate 0 buffer 0 inverter 0 tie 0 logic 0]
set by_vt [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -regexp -- $name {
    {^TAPCELL} { set kind tap }
    {^SDF} { set kind scan_flop }
    {^DFF} { set kind flop }
    {^ICG} { set kind clock_gate }
    {^(BUF|HB)} { set kind buffer }
    {^INV} { set kind inverter }
    {^TIE} { set kind tie }
    default { set kind logic }
  }
  dict incr kinds $kind
  if {$kind eq "tap"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} { dict incr by_vt $tag }
}
set instances [llength [$block getInsts]]
set cells [expr {$instances - [dict get $kinds tap]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

line [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
line [format "core_area_um2 %.1f" $core_area]
line [format "instances %d" $instances]
dict for {kind number} $kinds { line [format "%s %d" $kind $number] }
line [format "cell_area_um2 %.1f" $cell_area]
line [format "utilisation_cells_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
line [format "utilisation_with_taps_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
dict for {tag number} $by_vt { line [format "vt_%s %d" $tag $number] }
line [format "slvt_pct %.1f" [expr {100.0 * [dict get $by_vt SL] / max($cells, 1)}]]
close $report

# PATHS
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# VIEWS
write_def $::env(DEF)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
