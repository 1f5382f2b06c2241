# WELL TAPS
# Taps every 25 um in each row, staggered between rows, keep every cell
# within 13 um of a tap, well inside the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
