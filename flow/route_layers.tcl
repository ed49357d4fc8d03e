# global route capacity by layer
# The platform derates every layer by a quarter. M6 and M7 already lose a
# third of their tracks to the grid's straps, which the capacity counts. The
# last overflow sat at the compare channel, where the buses come down from
# M6 and the SRAM pins escape on M4 and M5, so M4 to M7 keep their whole
# free capacity. M2 and M3, the slowest to fill in detailed routing, keep
# some derating.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
