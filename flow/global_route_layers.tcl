# ============================================================================
# global_route_layers.tcl    Track reserve of the global router
# ============================================================================

# The platform keeps a quarter of every layer's tracks back for detailed
# routing, which left a few gcell edges over capacity at the east end of the
# centre band. Detailed routing cleared those with free tracks, so the
# reserve is cut to 20 % on M2 and M3 and to 10 % on the upper layers, which
# carry the clock trunks and long nets with few pins. Placement keeps the
# platform's reserve.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# One M6 edge over the aligner, where the M6 straps leave eight tracks in a
# gcell, stayed a track over with any reserve, so M6 keeps none.
set_global_routing_layer_adjustment M6 0.0
