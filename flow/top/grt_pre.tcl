# Layer adjustments for the top's buses. The stock 0.5 on every layer left M7
# at 8% while M3 overflowed by 20,545 in the central channel and the east
# strip (R12), so the upper layers give the router most of their tracks.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.05
