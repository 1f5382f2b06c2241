# CLOCK
# In test mode the tile's clk pin carries its shift phase, test_clk divided by four.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode: the top level switches the tile's clock to its shift phase.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en stays high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [get_ports out_flit*]
set_load 5.0 [get_ports scan_out*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flits and command bus
# The top's phase 0 launches the commands and samples the flits, and a tile
# runs up to 7.5 ns after it, so these ports keep 2 ns inside the tile.
set_input_delay {*}$outside -max 8000 [get_ports in_flit*]
set_input_delay {*}$outside -min 0 [get_ports in_flit*]
set_input_delay {*}$outside -max 8000 [get_ports ctl_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_*]
set_output_delay {*}$outside -max 8000 [get_ports out_flit*]
set_output_delay {*}$outside -min 0 [get_ports out_flit*]

# Scan chains
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
