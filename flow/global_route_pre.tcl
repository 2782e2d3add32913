# LAYER ADJUSTMENTS

# With the platform's even 0.25, global routing put 39% of M3 and 32% of M2 to use against 13% of M4 and 10% of M5,
# and the detailed router was left with 30,644 violations after its first pass, most of them on M2 and M3 (run r06).
# The lower layers are held back so that the global routes climb.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
