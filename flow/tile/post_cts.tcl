# FLIT INPUT DELAYS
# The flit inputs keep 50 ps of hold in hand for the top (the functional
# constraints). One slow cell in front of each input's loads gives it, where
# a hold repair would string three or four small buffers.
set added 0
foreach port [get_ports in_flit*] {
  foreach buffer_pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $buffer_pin] \
      -filter "direction == output"]] -filter "direction == input"]
    if { [llength $loads] } {
      set name flit_delay_[incr added]
      insert_buffer -buffer_cell $::env(TILE_FLIT_DELAY_CELL) -load_pins $loads -buffer_name $name -net_name $name
    }
  }
}
puts "Flit input delays: $added"

# FUNCTIONAL TIMING
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only once the tree stands.
set ::clock_tree_built 1
source $::env(TILE_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# SCAN SHIFT HOLD
# Chains are stitched by location, so most QN to SI wires are short.
source $::env(TILE_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement

# SCAN ENABLE TREE
# The functional and shift modes hold scan_en by case analysis, so their
# repairs see neither the slew of its tree nor hold at its SE pins. Capture
# times both, so the tree is repaired in that mode, last.
# Reading the capture constraints leaves the earlier case analysis on
# scan_en in force, so it is taken off first.
unset_case_analysis [get_ports scan_en]
source $::env(TILE_CAPTURE_SDC)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The later stages read the saved constraints, which must be the functional ones.
source $::env(TILE_FUNC_SDC)
estimate_parasitics -placement
