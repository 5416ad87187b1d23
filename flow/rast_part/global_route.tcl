# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing capacity by layer
# -----------------------------------------------------------------------------

# Metal2 carries the cells' pin escapes and crowds first, so detailed routing
# is faster when global routing leaves more of it free than the flat 0.3 of
# the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
