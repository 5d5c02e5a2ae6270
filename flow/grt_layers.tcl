# LAYER ADJUSTMENTS
# The first detailed route left most of its violations on M2, where global
# routing had used 38.6% of the tracks against 4.2% of M7. Less M2 and M3 for
# the global router moved a third of the M2 demand upward without overflow.
# They are set here and not at the floorplan, so that the placer does not see them.
#
# In the third routing run, with the cells spread over the whole core, the
# global router overflowed horizontally in the SRAM pair channels, where the
# SRAM pins sit on M4, and cleared it only by detours that cost the
# statistics slices 330 to 470 ps. Routed again from the same clock-tree
# database with M4 to M7 at 0.10 instead of 0.25, it cleared the overflow in
# 10 rounds instead of 21, with 9% less wire (1,065,421 um against 1,172,249),
# less demand on M2 (283,678 against 293,796), and the worst slice path at
# -199.9 ps against -467.3 before repair. Giving M2 and M3 more room instead
# (0.45 and 0.30) made it worse (-613.0 ps).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.10
