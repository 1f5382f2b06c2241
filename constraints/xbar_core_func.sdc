# Units: ps and fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# The shift phases are test_clk divided by four, defined at the buffers after
# the generator's phase flops and rising 2.5 ns apart. In this mode the clock
# muxes pass clk and pclk, so the phases clock no register.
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
# Functional mode: the clock muxes pass clk and pclk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk test_clk rst_n presetn test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {in_flit* req_* credit_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in* scan_en}]
set_load 5 [get_ports out_*]
set_load 8 [get_ports gnt_*]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl

# FLITS
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports in_flit*]
set_input_delay {*}$core -min 0 [get_ports in_flit*]
set_output_delay {*}$core -max 400 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# VC HEADS AND GRANTS
set_input_delay {*}$core -max 450 [get_ports req_*]
set_input_delay {*}$core -min 0 [get_ports req_*]
set_output_delay {*}$core -max 450 [get_ports gnt_*]
set_output_delay {*}$core -min 0 [get_ports gnt_*]

# CREDITS
set_input_delay {*}$core -max 500 [get_ports credit_*]
set_input_delay {*}$core -min 0 [get_ports credit_*]

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The scan ports get delays so that every port is constrained in this mode.
# scan_en is held low, so nothing captures scan_in, and it is given only the
# driving buffer's share of the period outside.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The chains are read only in shift and capture. In this mode scan_out
# carries the last flop of each tile chain, which nothing samples.
set_false_path -to [get_ports scan_out*]
# Nothing captures scan_in either: the scan enables of the tiles and of the
# top's flops are the retimed scan_en gated with test_mode, which is held low
# here. The tiles' views still time their scan inputs, which would ask for
# 600 um of scan wire at the core clock.
set_false_path -from [get_ports scan_in*]

# CROSSINGS
# The configuration and snapshot handshake between pclk and clk is a
# qualified crossing: the data is held while the request and acknowledge pass
# two-flop synchronisers, so each path only needs to settle within one core
# period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound for the snapshot and acknowledge path back to pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning from pclk to the asynchronous clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning from clk to the asynchronous pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and are released through reset
# synchronisers, so their paths are bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Into clk presetn reaches the data pin of its synchroniser's first stage,
# which the timer times only from a port with an input delay. presetn takes
# pclk's ideal edge, its own domain's, with no delay outside, so that the
# bound above reaches that pin. A reference pin would add pclk's latency at
# the APB registers to the path, which the bound leaves out of the clocks.
set_input_delay -clock pclk -max 0 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# rst_n takes clk's ideal edge in the same way, the clock of the core that it
# resets, so that every path from it has a launch clock for the bound above,
# the test clock's synchroniser included.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]
