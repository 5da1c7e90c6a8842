# -----------------------------------------------------------------------------
# layers.tcl : global routing capacity by layer
# -----------------------------------------------------------------------------

# Metal2 carries the cells' pin access and every SRAM pin, so it keeps most
# of its tracks in reserve for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
