# Top global route settings

# Take less capacity off the upper layers than the platform's flat 0.25, here and not at the
# floorplan, where the placer would read them too. The horizontal tracks of the
# spine carry the crossbar, the ranker and the result link, and with 0.25 on every layer the spine kept
# 462 gcells over capacity after three iterations, against 105 with 0.10 on M4 to M7, and 0.05 on M6 and M7
# still left 7 after 30 iterations (runs/033).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
