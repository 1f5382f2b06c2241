define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)

# LONG NETS ON THE UPPER LAYERS
# Long nets (long_nets.tcl) keep to the upper layers, where their wires
# are faster and the tiles leave M6 and M7 free. Without this the worst
# loop path of a placement ran 830 um of wire at 682 ps/mm and the scan
# inputs of u_tile7 627 um at 1,036 ps/mm, most of it in buffers on the
# lower layers (runs/core-place-5.rst).
source $::env(LONG_NETS_TCL)
source $::env(PNR_HOOKS)
set long_nets [long_signal_nets $::long_net_um]
puts "long nets over $::long_net_um um: [llength $long_nets], kept to $::long_net_layers"
assign_net_layers $long_nets $::long_net_layers
set scan_nets [tile_scan_nets]
puts "tile scan nets: [llength $scan_nets], kept to $::tile_scan_layers"
assign_net_layers $scan_nets $::tile_scan_layers

# TIMING REPAIR
estimate_parasitics -placement
report_wns
report_tns
# With the long nets on the upper layers the repair at normal effort ended
# at -111.4 ps; at high effort, with more rounds and cells placed again
# around its buffers, the same placement reached -21.5 ps
# (runs/core-place-5.rst).
raise_repair_effort
# The tile row sets the die, so cell area costs little here. At the default
# price of area the repair took back every buffering step.
set_opt_config -area_per_period 10
# Rebuilt cones of logic timed well inside the repair but worse in full, so
# the whole repair was taken back. Sizing, buffering and cell moves stay.
repair_timing -repair_tns 100 -skip_remap

# The first round stops at the pace of the loop's worst ends. A second round
# takes on the ends that are within reach.
set_opt_config -close_reachable 1
repair_timing -repair_tns 100 -skip_remap

# LEGALISATION
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns

# Legalisation moves the repair's new cells out of full rows, some of them
# far: on one placement the repair ended at +55.7 ps and the legalised top
# stood at -99.1 ps, with cells moved up to 196 um. A round on the legal
# placement mends what the moves broke, and its own few cells move little.
repair_timing -repair_tns 100 -skip_remap
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
write_db $::env(DB_OUT)
