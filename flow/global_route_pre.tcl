# Routing layer adjustments
#
# The strip's east-west traffic crosses the centre on M4 and M6, and with the kit's 25% reserve on
# every layer global routing ended 1 to 3 tracks over capacity at the edges of the centre gap.
# M2 keeps 40% for pin access, which the detailed router needs most in the dense logic, and M4
# and M6 give up the difference. M5 and M7 are lightly used and keep 15%.

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
