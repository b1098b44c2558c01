# Wire parasitics for every stage

# Signal wires
# The platform's layer values are scaled by 1.35. In the routed database of r03, the extracted
# capacitance of nets of 10 fF and more was 1.35 to 1.4 times the flow's estimate, so repair and
# timing-driven placement saw about a third less wire delay than sign-off.
source $::env(PLATFORM_DIR)/setRC.tcl
set wire_scale 1.35
foreach {layer resistance capacitance} {
  M1 7.04175E-02 1e-10
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance [expr {$wire_scale * $resistance}] \
    -capacitance [expr {$wire_scale * $capacitance}]
}
set_wire_rc -signal -resistance [expr {$wire_scale * 3.23151E-02}] -capacitance [expr {$wire_scale * 1.73323E-01}]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# The kit gives the mesh layers no resistance, which stops the flow's power grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
