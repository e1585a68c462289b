# ----------------------------------------------------------------------------
# fastroute.tcl
# Global routing layers and capacity adjustments
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is kept lighter because the detailed router spends most of its
# time there; the upper layers carry the long nets across the macro columns.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
