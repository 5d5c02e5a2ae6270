# LAYER ADJUSTMENTS
# The first detailed route left most of its violations on M2, where global
# routing had used 38.6% of the tracks against 4.2% of M7. Less M2 and M3 for
# the global router moved a third of the M2 demand upward without overflow.
# They are set here and not at the floorplan, so that the placer does not see them.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
