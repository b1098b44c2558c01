# Wire parasitics for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# The kit gives the mesh layers no resistance, which stops the flow's power grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
