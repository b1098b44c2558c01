# Revision dmm_lp, first session: a clock gate in front of every macro clock pin
#
# Run through the flow's 'run' target on dmm's final database (LP_BASE). Each macro clock pin gets a
# gate of LP_GATE_CELL between its leaf buffer and the pin, enabled by the net on the macro's own
# enable pin for that port (eco/lp_ports.tcl), with its test enable on a tie cell of LP_TIE_CELL,
# one for each macro. The gates take the names that synthesis of the patched wrappers gives them,
# so that the netlist reads like the patched RTL. The new cells go beside the clock pins and only
# they are legalized. The touched nets (leaf, gated, enable and tie nets) lose their wires and get
# new guides; they are routed with every other net held (flow/route_held.tcl) and copied back
# (flow/route_splice.tcl). This session writes the changed database without those wires
# (6_0_lp_edit.odb), its DEF and SDC, and the list of touched nets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LP_BASE)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(LP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] lp_ports.tcl]

proc lp_error {message} {
  error "LP: $message"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lp_error "no cell $name"
  }
  return $master
}

proc new_net {name type} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    lp_error "cannot create net $name"
  }
  $net setSigType $type
  return $net
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    lp_error "cannot create instance $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set gate_master [master $::env(LP_GATE_CELL)]
set tie_master [master $::env(LP_TIE_CELL)]
if {[llength $lp_ports] == 0} {
  lp_error "no macro clock pin found"
}

# The gates and the tie cells
set inserted {}
set touched [dict create]
set ties [dict create]
foreach port $lp_ports {
  lassign $port macro clock_pin enable_pin leaf gate_name
  set inst [$block findInst $macro]
  set clock_iterm [$inst findITerm [lindex [split $clock_pin /] end]]
  set enable_net [[$inst findITerm [lindex [split $enable_pin /] end]] getNet]
  set leaf_net [$clock_iterm getNet]
  lassign [$clock_iterm getAvgXY] found x y
  if {!$found} {
    lp_error "$clock_pin has no shape to place a gate by"
  }
  if {[$block findInst $gate_name] ne "NULL"} {
    lp_error "the database already has an instance $gate_name"
  }

  # One tie cell a macro, for the test enables of its gates
  if {![dict exists $ties $macro]} {
    set parent [join [lrange [split $macro .] 0 end-1] .]
    set tie [new_inst $tie_master $parent.clock_gate_tie $x $y]
    set tie_net [new_net $parent.clock_gate_tie_low SIGNAL]
    [$tie findITerm L] connect $tie_net
    dict set ties $macro $tie_net
    lappend inserted [$tie getName]
    dict set touched [$tie_net getName] 1
  }

  set gate [new_inst $gate_master $gate_name $x $y]
  set gated [new_net $gate_name.GCLK CLOCK]
  $clock_iterm disconnect
  $clock_iterm connect $gated
  [$gate findITerm CLK] connect $leaf_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect [dict get $ties $macro]
  [$gate findITerm GCLK] connect $gated
  lappend inserted $gate_name
  foreach net [list $leaf_net $gated $enable_net] {
    dict set touched [$net getName] 1
  }
  puts [format "LP gate %s (%s) on %s, clock from %s (%s), enable %s" $gate_name [$gate_master getName] \
    $clock_pin $leaf [$leaf_net getName] [$enable_net getName]]
}
puts "LP cells_added [llength $inserted] gates [llength $lp_ports] ties [dict size $ties]"

# Legalize the new cells
# As in the hold stage (flow/hold_fix.tcl): fill goes first, every other cell is locked while the
# placer runs, and a site is kept free on each side of a new cell for the router.
remove_fillers
set_placement_padding -instances [get_cells $inserted] -left 1 -right 1
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $inserted [$inst getName]] < 0} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach status $statuses {
  lassign $status inst placement
  $inst setPlacementStatus $placement
}
check_placement
foreach name $inserted {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "LP placed %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Guides for the touched nets
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "LP nets_with_new_guides [dict size $touched]"
global_route -congestion_iterations 30 -allow_congestion -verbose

# Results for the routing sessions
set channel [open $::env(RESULTS_DIR)/6_0_lp_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel [list $name]
}
close $channel
write_def $::env(RESULTS_DIR)/6_0_lp_edit.def
orfs_write_db $::env(RESULTS_DIR)/6_0_lp_edit.odb
write_sdc $::env(RESULTS_DIR)/6_0_lp_edit.sdc
