# Metal2 carries most pin access, so it keeps the most room for detailed routing. These figures apply to global
# routing only; placement keeps the floorplan's flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
