# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets above the leaf level stay on Metal4 and Metal5
set_routing_layers -clock Metal4-Metal5

# Derate crowded lower layers, which shortens detailed routing. Metal3 keeps more:
# it carries the nets out of the partition's shared pin channel, whose mouths
# overflowed at 0.5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TopMetal1's tracks are 2.28 um apart, but its wires need 3.28 um (1.64 width and
# 1.64 space), so 0.3 gives the global router the real capacity. At 0.0 the nets
# that cross the SRAM column piled up there and detailed routing shorted them.
set_global_routing_layer_adjustment TopMetal1 0.3
