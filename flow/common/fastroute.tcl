# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets above the leaf level stay on Metal4 and Metal5
set_routing_layers -clock Metal4-Metal5

# Derate crowded lower layers, which shortens detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Leave TopMetal1 underated: at its 2.28 um pitch a derate costs a whole track in
# every gcell, and it carries the nets that cross the SRAM column (0.15 left 54
# overflows in the partition, along the column's west side)
set_global_routing_layer_adjustment TopMetal1 0.0
