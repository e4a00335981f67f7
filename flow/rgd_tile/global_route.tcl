# The platform reserves a quarter of every layer for the detailed router. At
# that reserve the first global route left one M4 edge over by one track,
# though the tracks were free, so routing reserves a little less. Placement
# keeps the platform's figure.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22
