# Setup ECO on the routed database, second half: apply the list of swaps
#
# Sourced by the flow before the final report (PRE_FINAL_REPORT_TCL), on the database of the hold
# stage, which has never been extracted and so still holds the patches of detailed routing. The
# list comes from flow/eco_plan.tcl. The clock swaps of flow/clock_balance.tcl are already in that
# database (flow/clock_apply.tcl, before the hold stage).

source $::env(FLOW_SCRIPTS)/swaps.tcl
apply_swaps $::env(RESULTS_DIR)/6_0_eco_swaps.txt
