# Routing layer adjustments
#
# The kit keeps a quarter of every layer in reserve. M2 and M3 keep it for pin access. Above
# them the reserve drops to 15%, because the strip's east-west traffic crosses the centre on M4
# and M6, and with the kit's reserve global routing ended 1 to 3 tracks over a gcell's capacity
# in three columns at the edges of the centre gap.

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
