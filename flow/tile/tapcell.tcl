# WELL TAPS
# The checkerboard puts a tap every 50 um in each row, offset by 25 um from
# row to row, so every cell lies within 25 um of a tap in its own row, inside
# the kit's 30 um.
tapcell \
  -distance $::env(TILE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
