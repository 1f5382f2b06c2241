# LAYER ADJUSTMENTS
# The channels are short of horizontal tracks and the strip is crossed on
# M7, so the layers above the cells' pin access keep only a small share back
# for detailed routing. M2 and M3 keep more, because the pins are reached
# from them.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
