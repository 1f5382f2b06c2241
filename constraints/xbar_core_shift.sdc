# Units: ps and fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# The shift phases are test_clk divided by four, defined at the buffers after
# the generator's phase flops and rising 2.5 ns apart.
create_generated_clock -name shift_phase0 -source [get_ports test_clk] -edges {1 5 9} \
  [get_pins {u_shift_clk_gen.g_phase\[0\].u_phase_buf.u_buf/Y}]
create_generated_clock -name shift_phase1 -source [get_ports test_clk] -edges {3 7 11} \
  [get_pins {u_shift_clk_gen.g_phase\[1\].u_phase_buf.u_buf/Y}]
create_generated_clock -name shift_phase2 -source [get_ports test_clk] -edges {5 9 13} \
  [get_pins {u_shift_clk_gen.g_phase\[2\].u_phase_buf.u_buf/Y}]
create_generated_clock -name shift_phase3 -source [get_ports test_clk] -edges {7 11 15} \
  [get_pins {u_shift_clk_gen.g_phase\[3\].u_phase_buf.u_buf/Y}]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode: the shift phases replace clk and pclk at the clock muxes.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk test_clk rst_n presetn test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {in_flit* req_* credit_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in* scan_en}]
set_load 5 [get_ports out_*]
set_load 8 [get_ports gnt_*]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 12k to 12k+11 lie in u_tile<k>, which runs on phase k/2; the top's
# chains 96 to 105 run on phase 0. scan_en is sampled by phase 0 alone.
for { set phase 0 } { $phase < 4 } { incr phase } {
  set chains {}
  for { set chain [expr { 24 * $phase }] } { $chain < 24 * ($phase + 1) } { incr chain } {
    lappend chains $chain
  }
  if { $phase == 0 } {
    lappend chains 96 97 98 99 100 101 102 103 104 105
  }
  set outside [at_mean_arrival shift_phase$phase]
  set scan_inputs [get_ports [lmap chain $chains { format "scan_in\[%d\]" $chain }]]
  set scan_outputs [get_ports [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
  set_input_delay {*}$outside -max 4000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
set phase0 [at_mean_arrival shift_phase0]
set_input_delay {*}$phase0 -max 4000 [get_ports scan_en]
set_input_delay {*}$phase0 -min 0 [get_ports scan_en]

# RESET
# In test mode rst_n is a synchronous input to test_clk from the tester, so
# the first phase-0 edge after its release comes on a known test_clk edge.
# It is timed at the test_clk pin, not from the registers' mean arrival, and
# gets the scan ports' share of the period.
set_input_delay -clock test_clk -max 1000 [get_ports rst_n]
set_input_delay -clock test_clk -min 0 [get_ports rst_n]
# rst_n also releases the core reset synchroniser u_rst_sync, which runs on
# shift_phase0. The generator holds phase 0 low while rst_n is low and first
# raises it at the third test_clk edge at which rst_n is high, so no phase-0
# edge comes at the test_clk edge that launches the release: the last one
# came before rst_n fell, at least its minimum length earlier. The removal
# check therefore moves back one test_clk period; recovery keeps its default
# edge, one test_clk period after the launch, which is earlier than the real
# one. The test-mode bench checks this start of phase 0 at the ports, on
# the RTL and the netlists: every slice and scan output changes only on
# the edges of its phase counted from it.
set_multicycle_path -hold 1 -from [get_ports rst_n] -to [get_pins {u_rst_sync.*/RESETN}]

# FLITS
# Each tile's slice of the flit ports is timed against that tile's phase,
# with the functional budgets.
for { set tile 0 } { $tile < 8 } { incr tile } {
  set bits {}
  for { set port 0 } { $port < 16 } { incr port } {
    for { set bit 0 } { $bit < 64 } { incr bit } {
      lappend bits [expr { 512 * $port + 64 * $tile + $bit }]
    }
  }
  set outside [at_mean_arrival shift_phase[expr { $tile / 2 }]]
  set flit_inputs [get_ports [lmap bit $bits { format "in_flit\[%d\]" $bit }]]
  set flit_outputs [get_ports [lmap bit $bits { format "out_flit\[%d\]" $bit }]]
  set_input_delay {*}$outside -max 400 $flit_inputs
  set_input_delay {*}$outside -min 0 $flit_inputs
  set_output_delay {*}$outside -max 400 $flit_outputs
  set_output_delay {*}$outside -min 0 $flit_outputs
}

# CONTROL AND APB
# The whole top runs on phase 0.
set_output_delay {*}$phase0 -max 400 [get_ports {out_valid* out_class*}]
set_output_delay {*}$phase0 -min 0 [get_ports {out_valid* out_class*}]
set_input_delay {*}$phase0 -max 450 [get_ports req_*]
set_input_delay {*}$phase0 -min 0 [get_ports req_*]
set_output_delay {*}$phase0 -max 450 [get_ports gnt_*]
set_output_delay {*}$phase0 -min 0 [get_ports gnt_*]
set_input_delay {*}$phase0 -max 500 [get_ports credit_*]
set_input_delay {*}$phase0 -min 0 [get_ports credit_*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$phase0 -max 5000 $apb_inputs
set_input_delay {*}$phase0 -min 0 $apb_inputs
set_output_delay {*}$phase0 -max 5000 $apb_outputs
set_output_delay {*}$phase0 -min 0 $apb_outputs

# ASYNCHRONOUS RESET
# presetn asserts asynchronously and is released through reset
# synchronisers, so its paths are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# presetn also reaches the data pin of its synchroniser's first stage into
# the core, which the timer times only from a port with an input delay. It
# takes phase 0's ideal edge, the APB ports' clock in this mode, with no
# delay outside, so that the bound above reaches that pin. A reference pin
# would add phase 0's latency to the path, which the bound leaves out of the
# clocks.
set_input_delay -clock shift_phase0 -max 0 [get_ports presetn]
set_input_delay -clock shift_phase0 -min 0 [get_ports presetn]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports presetn]
