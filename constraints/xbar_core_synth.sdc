# Units: ps and fF.

# WIRE ALLOWANCE
# Read after the functional constraints, for synthesis only. The estimate of
# synthesis sees short wires, while the allocation loop crosses the strip
# twice in 12 um channels (about 300 ps of buffered wire at placement). This
# allowance makes synthesis build the loop for speed instead of area.
set_clock_uncertainty -setup 300 [get_clocks clk]
