# The platform reserves a quarter of every layer for the detailed router. At
# that reserve the first global route of the top ended 472 tracks over, in
# the logic bands under the port columns, and the detailed router then
# finished with no violation, so global routing reserves less.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
