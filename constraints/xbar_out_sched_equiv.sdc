# Synthesis of the scheduler's one-cycle reference for the equivalence
# target sched-equiv: its clock only, at the core's period (ps).
create_clock -name clk -period 1000 [get_ports clk]
