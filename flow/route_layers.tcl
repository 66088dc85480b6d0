# ----------------------------------------------------------------------
# route_layers.tcl  Routing layers and their capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A fifth of M2 and M3 is held back for the detailed router's pin
# access. The layers above carry through-routes and vias only. With a
# quarter held back on every layer, the buses from the middle to the
# banks east of it (B3, B6, B7, B8) and the context bus under B0 left 81
# gcell edges over capacity, and with a quarter on M2 and M3 and a tenth
# above, three edges stayed over by one track each while all had free
# tracks.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
