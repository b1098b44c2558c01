# Clock balance, second half: the clock swaps applied to the routed database
#
# flow/clock_balance.tcl finds the swaps in a session that extracts the routed database and writes
# none. This session reads the routed database, which was never extracted and so keeps the patches
# of detailed routing, applies the swaps and writes 5_4_clock.odb, on which the hold stage times
# and repairs hold with the balanced tree.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/swaps.tcl
apply_swaps $::env(RESULTS_DIR)/6_0_clock_swaps.txt
orfs_write_db $::env(RESULTS_DIR)/5_4_clock.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_clock.sdc
