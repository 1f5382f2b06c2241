# ECO HOOKS
# The repair on the routed top, kept apart from the placement's hooks and
# from tools.mk, so that neither the placement nor the tile depends on it.
ECO_HOOKS := tools/eco_hooks.tcl
