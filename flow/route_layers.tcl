# global route capacity by layer
# the platform derates every layer by a quarter. M6 and M7 already lose a
# third of their tracks to the grid's straps, and the eviction bus crosses
# the west strip on M6, so the upper layers get less derating and M2, which
# is the slowest to fill in detailed routing, keeps more.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
