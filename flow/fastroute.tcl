# =============================================================================
# fastroute.tcl : signal layers and global routing capacity
# =============================================================================

set_routing_layers -signal Metal2-Metal5

# Reserving more of Metal2 and Metal3 keeps detailed routing out of the
# crowded lower layers, which halves its run time on a block of this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
