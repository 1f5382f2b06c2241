# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, the mean of all layers, but
# the tree runs on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
