# SIGNAL LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CAPACITY ADJUSTMENTS
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
