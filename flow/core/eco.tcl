# ECO ON THE ROUTED TOP
# Both corners, the implementation constraints that hold every mode, and
# parasitics extracted from the routes. A first step mends the few slow
# static nets; the repair then mends slew and load, then setup and hold;
# every round is routed and extracted again, and a round that loses slack is
# taken back.
source $::env(ECO_HOOKS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(IMPL_SDC)
set_propagated_clock [all_clocks]
source $::env(LOCK_CLOCK_CELLS_TCL)

# As in the hold repair after the trees: the test modes' removal check of
# rst_n is left alone, and the nets from the pins to their port buffers
# take no buffer.
set_false_path -hold -from [get_ports rst_n]
foreach port [get_ports -quiet {in_flit* req_* credit_* apb_* scan_in*}] {
  set_dont_touch [get_nets -of_objects $port]
}

# NET NAMES
# The clock structure names its buffers and their output nets alike. A SPEF
# names a net's inner nodes NET:N, which a reader takes for pins of the
# instance of that name, so such nets lost their parasitics at the sign-off
# (277 nets, all of the clock structure). Each such net takes the suffix
# _net; no wire or cell changes, so it is done on any route.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  if { [$block findNet ${name}_net] != "NULL" } {
    utl::error FLW 951 "Net ${name}_net exists already."
  }
  $net rename ${name}_net
  incr renamed
}
puts "ECO: $renamed nets renamed that had the name of an instance"

# MARKERS
# Markers that detailed routing left are mended first, because the
# extraction refuses a layout with shorts.
set markers [mend_route_markers]
if { $markers > 0 } {
  puts "ECO: $markers router markers left after mending; the repair needs a route without shorts and was not run"
  write_db $::env(DB_OUT)
  exit
}

# Parasitics extracted from the routes reach the timer through a SPEF.
proc extract_for_timing { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_DIR)/eco_$name.spef
  read_spef $::env(REPORT_DIR)/eco_$name.spef
}

# BEFORE
extract_for_timing before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORT_DIR)/eco_electrical_before.rpt

# SLOW STATIC NETS
# Repeaters and stronger drivers on the few nets over their slew or load
# limit, routed and extracted in rounds (flow/core/eco_drivers.tcl).
source $::env(ECO_DRIVERS_TCL)
if { $eco_driver_markers > 0 } {
  puts "ECO: $eco_driver_markers router markers left by the driver step; the repair needs a route without shorts and was not run"
  write_db $::env(DB_OUT)
  exit
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORT_DIR)/eco_electrical_drivers.rpt

# REPAIR
# ECO_ROUNDS rounds; none where it is 0.
if { $::env(ECO_ROUNDS) > 0 } {
  repair_on_routes $::env(RCX_RULES) $::env(HOLD_MARGIN) $::env(ECO_ROUNDS)
} else {
  puts "ECO: the repair's rounds are not run (ECO_ROUNDS 0)"
}

# AFTER
extract_for_timing after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORT_DIR)/eco_electrical_after.rpt
check_placement -verbose

# The repair routes each of its rounds again; the markers of the repaired
# layout are counted, and mended where there are any.
drt::check_drc -output_file $::env(REPORT_DIR)/eco_markers.rpt
set f [open $::env(REPORT_DIR)/eco_markers.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $f]]
close $f
if { $markers > 0 } {
  set markers [mend_route_markers]
}
puts "ECO: $markers router markers after the repair"


write_db $::env(DB_OUT)
