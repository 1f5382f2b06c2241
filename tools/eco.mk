# ROUTE AND ECO HOOKS
# The detailed route's and the repair's hooks on the routed top, kept apart
# from tools.mk, so that neither the placement nor the tile depends on them.
ECO_HOOKS := tools/eco_hooks.tcl

# The detailed router's option that lets wires leave the tracks where the
# rules allow (-spread_off_track); the top's detailed route takes it
# (DETAILED_ROUTE_ARGS in flow/core/config.mk).
export PNR_ROUTE_OPTIONS := -spread_off_track
