# HOLD AFTER THE TREES, ALL MODES AT ONCE
# One session with the slow and fast corners and the implementation
# constraints, which hold the functional and the test modes together
# (constraints/xbar_core_impl.sdc). Each path is thus repaired with its
# functional setup at the slow corner in view: the repair adds no buffer
# that would break setup, so test-mode hold is never bought with functional
# setup. flow/core/check_merged.tcl has compared the merged slack with the
# per-mode figures on this layout before.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(IMPL_SDC)
set_propagated_clock [all_clocks]
source $::env(LOCK_CLOCK_CELLS_TCL)

# The repair leaves the release of rst_n alone. In the test modes its
# removal check at the core's reset synchroniser pairs a test_clk edge with
# a phase-0 edge of the same test_clk edge, but the phases stand still while
# rst_n is low and first rise two test_clk edges after the release
# (interface specification, Test mode). In the first routed top the repair
# put 40 buffers (1.58 ns at the slow corner) on rst_n for it. The sign-off
# still reports the test modes' removal checks.
set_false_path -hold -from [get_ports rst_n]

# No electrical repair here: with rst_n and the retimed scan enables timed
# in every mode it put long chains of weak buffers on rst_n and the tile
# command bus (rst_n to the test-clock reset synchroniser -1,548 ps, tile
# control inputs -653 ps on the tree stage of the ninth placement).

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# PORT LOAD DELAYS
# The VC head and credit inputs miss hold by up to 57 ps at the fast corner
# where they reach a register straight from their port buffer: their budget
# counts from the mean register, and the derates on both clock paths have no
# common path to take back. Those same buffers also feed the allocation
# loop, which has no setup to spare, so the repair below could only buffer
# each net as a whole and gave up at these ends. Each such load gets a delay
# cell of its own where its setup at the slow corner leaves room for it.
set delay_cell [get_lib_cells -quiet */$::env(PORT_DELAY_CELL)]
if { [llength $delay_cell] == 0 } {
  utl::error FLW 1231 "No cell $::env(PORT_DELAY_CELL)."
}
set added 0
set skipped 0
foreach port [get_ports {req_* credit_*}] {
  foreach buffer_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set buffer [get_cells -of_objects $buffer_pin]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                    -filter "direction == input"] {
      set hold [get_property $load slack_min]
      if { $hold eq "INF" || $hold >= $::env(HOLD_MARGIN) } {
        continue
      }
      if { [get_property $load slack_max] < $::env(PORT_DELAY_SETUP) } {
        incr skipped
        continue
      }
      set name port_hold_[incr added]
      insert_buffer -buffer_cell [get_name [lindex $delay_cell 0]] -load_pins $load -buffer_name $name -net_name $name
    }
  }
}
puts "Port load delays: $added inserted, $skipped left to the repair for want of setup"

# SCAN INPUT DELAYS
# A chain that passes from one clock bin to another misses hold at the SI
# pin at the fast corner: the two bins' clock paths part at the core arm,
# about 260 ps before the registers, and the early and late derates on them
# are not taken back. On the tree stage of 9cba881, 118 SI pins missed by up
# to 34 ps after the repair, which had spent its cap on the request banks.
# Each such pin gets a delay cell of its own, at the pin, where its setup
# leaves room.
set scan_added 0
foreach pin [get_pins -hierarchical */SI] {
  set hold [get_property $pin slack_min]
  if { $hold eq "INF" || $hold >= $::env(HOLD_MARGIN) || [get_property $pin slack_max] < $::env(PORT_DELAY_SETUP) } {
    continue
  }
  set name scan_hold_[incr scan_added]
  set delay [insert_buffer -buffer_cell [get_name [lindex $delay_cell 0]] -load_pins $pin -buffer_name $name -net_name $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set delay_inst [sta::sta_to_db_inst $delay]
  $delay_inst setLocation {*}[$register getLocation]
  $delay_inst setPlacementStatus PLACED
}
puts "Scan input delays: $scan_added inserted"
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# The nets from the pins to their port buffers take no hold buffer: on one
# tree stage the repair put two on req_dest[200] ahead of its buffer, 32 fF
# of wire each, which slowed every load of the port and left the request
# bank at -469.6 ps of setup.
foreach port [get_ports -quiet {in_flit* req_* credit_* apb_* scan_in*}] {
  set_dont_touch [get_nets -of_objects $port]
}

# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT) }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# DELAYS THAT BROKE SETUP
# A delay cell is weak, and where legalisation set it away from its load
# its wire cost more setup than was checked before it went in (one took a
# VC head path to -229.3 ps). Such cells come out again: setup comes before
# hold here.
set broken {}
foreach cell [get_cells -quiet {port_hold_* scan_hold_*}] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if { [get_property $output slack_max] < 0 } {
    lappend broken [get_name $cell]
  }
}
puts "Delay cells taken out for setup: [llength $broken]"
if { [llength $broken] > 0 } {
  remove_buffers {*}$broken
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

write_db $::env(DB_OUT)
