# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the top level holds test_mode low and forces scan_en low with it.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever test_mode is low, so every scan flop loads its D pin.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [get_ports out_flit*]
set_load 5.0 [get_ports scan_out*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Flits
# A flit reaches the tile from the top's port through one buffer, and the
# top times its hold from its register nearest the mean, at the early
# derate, against the tile's flops at the late one: the two clock paths
# share nothing that the top could take back, about 50 ps at the fast
# corner. The tile keeps that much in hand at its flit inputs.
set_input_delay {*}$outside -max 450 [get_ports in_flit*]
set_input_delay {*}$outside -min -50 [get_ports in_flit*]
set_output_delay {*}$outside -max 450 [get_ports out_flit*]
set_output_delay {*}$outside -min 0 [get_ports out_flit*]

# Command bus
set_input_delay {*}$outside -max 400 [get_ports ctl_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_*]

# Scan
# The chains carry no data in this mode, and the scan ports take the flit
# budgets so that every port has a bound. Scan timing is in shift and capture.
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
