# Parasitics of a routed ECO database for the hold plans, in a session that writes no database
#
# Extraction rewrites the wires of the database that it runs on and drops the patches of detailed
# routing, so the plans and the repair read this SPEF in sessions of their own.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).spef
