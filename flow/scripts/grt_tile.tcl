source $::env(LRF_ROOT)/flow/scripts/modes_tile.tcl

# The platform keeps a quarter of every layer's tracks from global routing. The repair's
# reroute left one edge a track over at 25% in the middle of the tile, and the detailed router
# routes this tile clean in seconds, so a fifth is kept instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
