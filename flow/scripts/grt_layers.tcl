# Global-route capacity of the partitions' lower layers
# In run closure-2 global routing filled M2 and M3 to 29 to 41% and M5 to
# 6 to 8%, and the detailed router's first pass then left 7,300 violations,
# most of them on M2 (end-of-line keep-out, shorts and rechecks), and took
# 100 to 123 minutes on four threads. Less of M2 and M3 for global routing
# moves wires up to the emptier layers before the detailed router sees them.
# It is set here rather than at the floorplan, so that the placer's
# routability model keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
