# Global routing layers

# Keep Metal2 free for the pin escapes of cells and SRAMs, and load the upper layers
# more, because a crowded Metal2 slows detailed routing most
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
