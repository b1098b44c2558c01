# Double-spacing rule for the clock trunk and spine
#
# Sourced before global routing. On the routed r07 database the trunk and spine ran at minimum
# spacing on M6 among the strip's east-west signal wires. Coupling was 35 of the 48 fF of the
# middle spine net, and the trunk and spine alone put the routed tree 32 to 40 ps behind the
# estimate that balanced it. With this rule global routing takes them to M4, and after two
# detailed-routing passes the middle spine net extracted at 30 fF, 12 fF of it coupling.
#
# create_ndr reads a value as microns, or as a factor of the layer's minimum when it starts with a
# star (*2). So "-spacing 2" asks for 2 um, and "2x" or "2*" leave only ODB-1009 warnings and a
# spacing of zero.

set rule_name clock_double_spacing
set block [ord::get_db_block]
if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
  create_ndr -name $rule_name -spacing {M2:M7 *2} -width {M2:M7 *1}
}

# Trunk and spine nets, by their drivers' names from flow/clock_tree.tcl
set ruled 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|trunk_[0-9]+|spine_[0-9]+)$} [$inst getName]]} {
    continue
  }
  assign_ndr -ndr $rule_name -net [[[$inst findITerm Y] getNet] getName]
  incr ruled
}
if {$ruled == 0 && [$block findInst clock_root] eq "NULL"} {
  puts "Clock rule: no clock tree in this database, nothing to rule"
  return
}
if {$ruled != 10} {
  error "clock rule: $ruled trunk and spine nets found, 10 expected"
}
puts "Clock rule: $rule_name on $ruled trunk and spine nets"
