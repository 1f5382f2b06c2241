# Units: ps and fF.

# TEST MODES
# The capture set brings the clocks, derates, drivers, loads, the test-mode
# port budgets and the presetn bound. Shift differs from it only by the level
# of scan_en. Its case analysis is taken off again, so that both modes' clocks
# pass the clock muxes and scan_en is free.
source [file join [file dirname [info script]] xbar_core_capture.sdc]
unset_case_analysis [get_ports {test_mode scan_en}]

# STATIC TEST_MODE
# test_mode has no input delay, so no path from it is timed, but its slow
# transitions would still set the slew at the clock muxes and the enable
# gates, and with it the latency behind them. The arcs from its net into the
# first gate that is not a buffer or inverter are cut.
set nets [get_nets -of_objects [get_ports test_mode]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match BUF* [get_property $cell ref_name]] || [string match INV* [get_property $cell ref_name]]} {
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      set_disable_timing -from [get_name $pin] $cell
    }
  }
}

# MODE GROUPS
# clk and pclk reach the registers only with test_mode low, and test_clk and
# its phases only with it high, so no path is timed from one mode's clocks to
# the other's. Clocks keep their names through the muxes, so the masters
# stand for the mux outputs too.
set_clock_groups -name modes -physically_exclusive \
  -group [get_clocks {clk pclk}] \
  -group [get_clocks {test_clk shift_phase0 shift_phase1 shift_phase2 shift_phase3}]

# FUNCTIONAL PORTS
# The budgets of function mode, each beside the test-mode delay on the same
# port.
set core [at_mean_arrival clk]
foreach {ports outside} {in_flit* 400 req_* 450 credit_* 500 scan_in* 100} {
  set_input_delay {*}$core -max $outside -add_delay [get_ports $ports]
  set_input_delay {*}$core -min 0 -add_delay [get_ports $ports]
}
foreach {ports outside} {out_* 400 gnt_* 450} {
  set_output_delay {*}$core -max $outside -add_delay [get_ports $ports]
  set_output_delay {*}$core -min 0 -add_delay [get_ports $ports]
}
# scan_out gets no functional delay, because function mode samples nothing
# there and its own constraints cut every path to it.

set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 -add_delay $apb_inputs
set_input_delay {*}$apb -min 0 -add_delay $apb_inputs
set_output_delay {*}$apb -max 5000 -add_delay $apb_outputs
set_output_delay {*}$apb -min 0 -add_delay $apb_outputs
# presetn's reference in function mode, beside phase 0's from the test modes.
set_input_delay -clock pclk -max 0 -add_delay [get_ports presetn]
set_input_delay -clock pclk -min 0 -add_delay [get_ports presetn]

# CROSSINGS
# The APB handshake between pclk and clk: data is held while request and
# acknowledge pass two-flop synchronisers, so one core period is enough.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound for the snapshot and acknowledge path back to pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning from pclk to the asynchronous clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning from clk to the asynchronous pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# FUNCTIONAL RESET
# In function mode every path from rst_n is bounded to one core period, the
# test clock's synchroniser included. Its delay on test_clk belongs to the
# test modes, so the bound launches from a clock of its own, in neither mode
# group.
create_clock -name rst_n_release -period 1000
set_input_delay -clock rst_n_release -max 0 -add_delay [get_ports rst_n]
set_input_delay -clock rst_n_release -min 0 -add_delay [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rst_n_release]
# Hold has no meaning for the asynchronous assertion.
set_false_path -hold -from [get_clocks rst_n_release]

# SCAN IN FUNCTION MODE
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
# scan_en is low in function mode, so no scan flop takes SI from a functional clock.
set_false_path -from [get_clocks {clk pclk}] -to [get_pins -of_objects $scan_flops -filter "name == SI"]
# Nor does a tile take scan_in on a functional clock, as in the function mode's constraints.
set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
# The retimed enables stay low in function mode, so nothing that clk launches reaches them.
set_false_path -from [get_clocks clk] \
  -to [concat [get_pins u_tile*/scan_en] [get_pins -of_objects $scan_flops -filter "name == SE"]]
