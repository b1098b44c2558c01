# Parasitics of the routed database for its repair, in a session that writes no database
#
# Extraction rewrites the wires of the database it runs on and drops the router's patches, so the
# repair reads this SPEF into a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_route.spef
