# Parasitics of the routed block

set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_DATABASE)
set design [[ord::get_db_block] getName]

# Via resistance
# Extraction takes each cut layer's resistance from the database, where the flow's set_layer_rc
# stored the platform's values. The technology LEF has none, and a via without it is extracted
# as a short.
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
  if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
    error "cut layer $layer has no resistance in the database"
  }
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# One file per corner
# The kit has one set of extraction rules, so every corner gets the same parasitics.
foreach corner {slow typical fast} {
  write_spef $out/${design}_$corner.spef
}
