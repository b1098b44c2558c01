# Routing layer adjustments
#
# The strip's east-west traffic crosses the centre on M4 and M6, and with the kit's 25% reserve on
# every layer global routing ended 1 to 3 tracks over capacity at the edges of the centre gap.
# M2 keeps 40% for pin access, which the detailed router needs most in the dense logic, and M4
# and M6 give up the difference. M5 and M7 are lightly used and keep 15%. With 10% on M4 and M6,
# global routing of r04 ended 15 tracks over (6 on M4, 7 on M6, 2 on M2), so they keep 5%.

set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15

# Slew margin of design repair
# Repair keeps slews 10% under the limit, because the extracted slew ran up to 8% over the estimate:
# in r05, 8 pins ended over the 320 ps limit at SS, the worst at 345 ps. The flow clears
# SLEW_MARGIN before this stage, so it is set here.
set ::env(SLEW_MARGIN) 10

# Clock trunk and spine on a double-spacing rule
source $::env(FLOW_SCRIPTS)/clock_ndr.tcl
