# Global route layers

# Take less capacity off the upper layers than the platform's 0.25. The
# south strip carries the west edge's buses to every partition over its
# logic, and its horizontal layers overflowed by a few tracks at 0.25.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
