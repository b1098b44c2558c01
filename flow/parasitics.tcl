# Wire parasitics for every stage

# Signal wires
# The platform's layer capacitance is scaled by 1.25 and its resistance is kept. On the routed
# database of r05, the extracted capacitance of nets of 10 um and more was 1.15 to 1.2 times the
# global-route estimate with the platform's values, and the extracted resistance 0.97 to 1.01
# times. The old factor of 1.35 on both put the worst setup slack at global route at -61.6 ps,
# against +8.9 ps extracted on the same database. With these values the estimate reads +9.5 ps.
# The capacitance factor sits a little above the ratio of the nets, because detailed routing
# lengthens some branches of long nets beyond their global routes.
source $::env(PLATFORM_DIR)/setRC.tcl
set capacitance_scale 1.25
foreach {layer resistance capacitance} {
  M1 7.04175E-02 1e-10
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance_scale * $capacitance}]
}

# Placement wires
# Before global route a net is estimated from its Steiner tree, which is shorter than its route,
# so the placement value carries 1.40. On the r05 netlist it reads +13.3 ps against +8.9 ps
# extracted (+47.5 ps with 1.25).
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.40 * 1.73323E-01}]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 (19 ohm/um).
# Extracted clock nets of r05 carried 1.00 times the platform's capacitance, being less coupled than
# signal nets, so the clock keeps the plain M5 values. This holds until global route only: from
# then on every net, clock nets too, is estimated from its global route with the layer values above.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01

# The kit gives the mesh layers no resistance, which stops the flow's power grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
