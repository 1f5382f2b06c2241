# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, the mean of all layers, but
# the trees run on M5 and above at 19 ohm/um or less.
set_wire_rc -clock -layer M5
