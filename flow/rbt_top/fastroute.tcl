# ROUTING RESOURCES
# The spine's middle row bands overflowed by about one track on M4 to M7 at
# the kit's adjustment of 0.25, so those layers keep a fifth of their tracks
# back instead of a quarter. M2 and M3 keep the kit's value for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
