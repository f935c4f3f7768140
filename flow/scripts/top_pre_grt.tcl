# LAYER ADJUSTMENT
# The platform keeps 25% of every layer's tracks from global routing. On the
# top's tree (run top-6) that left three gcells in the band, just east of the
# gap, each one track over its capacity, with 21.9% of all tracks in use, and
# the overflow passes ran on for more than twenty minutes without clearing
# them. The router's own estimate was that 22% would do; detailed routing
# then has the rest of each layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
