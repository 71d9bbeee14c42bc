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

# TopMetal1's tracks follow its real pitch of 3.28 um (tracks.tcl), so the global
# router counts its capacity unadjusted; the derate of 0.3 stood for the platform's
# 2.28 um tracks, which gave the same count.
set_global_routing_layer_adjustment TopMetal1 0.0
