# Carnallite-DMM I/O ECO on the base revision's final database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc response_slack {label} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_ports resp*]] 0]
  puts [format "ECO %s response_slack_ps %.1f setup_wns_ps %.1f" $label \
    [get_property $path slack] [worst_slack -max]]
}

estimate_parasitics -placement
response_slack base

# Response ports in their base order
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match resp* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    error "ECO: [$bterm getName] is not on the south edge"
  }
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $box]
}
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] != 130} {
  error "ECO: expected 130 response ports, found [llength $ports]"
}

# Layer, size and pitch as placed by the floorplan
lassign [lindex $ports 0] first_x - first_box
set layer [[$first_box getTechLayer] getName]
set pin_width [expr {([$first_box xMax] - [$first_box xMin]) / double($dbu)}]
set pin_length [expr {([$first_box yMax] - [$first_box yMin]) / double($dbu)}]
set pitch [expr {[lindex $ports 1 0] - $first_x}]
foreach previous [lrange $ports 0 end-1] next [lrange $ports 1 end] {
  if {[lindex $next 0] - [lindex $previous 0] != $pitch} {
    error "ECO: the response pins are not evenly spaced"
  }
}

# East third of the south edge
# The bus starts 2 um inside the third, as the base bus ends 2 um inside the west third. It moves
# by whole pitches, so every pin stays on the track it had.
set third [expr {[$core xMin] + 2 * ([$core xMax] - [$core xMin]) / 3}]
set target [expr {$third + 2 * $dbu}]
set shift [expr {int(ceil(double($target - $first_x) / $pitch)) * $pitch}]
set last_x [expr {$first_x + $shift + ([llength $ports] - 1) * $pitch}]
if {$last_x > [$core xMax]} {
  error "ECO: the response pins do not fit in the east third"
}
puts [format "ECO pins %d on %s from x %.3f to %.3f um, pitch %.3f um" [llength $ports] $layer \
  [expr {($first_x + $shift) / double($dbu)}] [expr {$last_x / double($dbu)}] [expr {$pitch / double($dbu)}]]

# Routing state for the incremental global route
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental -allow_congestion -congestion_iterations 10

# Pins
foreach port $ports {
  lassign $port x bterm box
  set center [expr {($x + $shift) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list $center [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] -pin_size [list $pin_width $pin_length] \
    -force_to_die_boundary
}

# Port buffers to the new pins
# Each port is driven by the flow's output buffer, which moves onto the lowest row under its pin.
# Its input net then spans the strip from the response register and gets repeaters.
set lowest_row ""
foreach row [$block getRows] {
  if {$lowest_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$lowest_row getOrigin] 1]} {
    set lowest_row $row
  }
}
set row_y [lindex [$lowest_row getOrigin] 1]
set site_width [[$lowest_row getSite] getWidth]
set row_x [lindex [$lowest_row getOrigin] 0]

set repeater_cell BUFx4_ASAP7_75t_L
set repeater_master [$db findMaster $repeater_cell]
set moved {}
set long_nets {}
foreach port $ports {
  set bterm [lindex $port 1]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    error "ECO: [$bterm getName] is not driven by a buffer alone"
  }
  set buffer [$driver getInst]
  set buffer_master [$buffer getMaster]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {![string match BUF* [$buffer_master getName]] || $input eq ""} {
    error "ECO: [$bterm getName] is driven by [$buffer getName] ([$buffer_master getName]), not a buffer"
  }
  # The port buffer takes the repeaters' cell where its own is weaker, as it now drives the
  # last segment of the long net besides the port
  if {[$buffer_master getWidth] < [$repeater_master getWidth]} {
    $buffer swapMaster $repeater_master
    set buffer_master $repeater_master
  }
  set pin_x [expr {[lindex $port 0] + $shift}]
  set x [expr {$row_x + (($pin_x - [$buffer_master getWidth] / 2 - $row_x) / $site_width) * $site_width}]
  $buffer setLocation $x $row_y
  $buffer setOrient [$lowest_row getOrient]
  lappend moved [$buffer getName]
  lappend long_nets [list [$input getNet] $buffer $pin_x]
}
estimate_parasitics -placement
response_slack "pins moved"

# Repeaters
# Evenly spaced between the driver of the long net and the port buffer, in the south band that
# the floorplan keeps at half density for them.
set repeater_spacing 50.0
set spacing [expr {$repeater_spacing * $dbu}]
set band_y [expr {$row_y + 4 * [[$lowest_row getSite] getHeight]}]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach long $long_nets {
  lassign $long net buffer pin_x
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  lassign [$source getAvgXY] found source_x source_y
  set distance [expr {abs($pin_x - $source_x) + abs($band_y - $source_y)}]
  set count [expr {int(ceil(double($distance) / $spacing)) - 1}]
  # The first segment is half as long as the others, since the source is the register's small
  # output inverter. Repeaters go in from the port buffer back to the source, each driving the
  # one inserted before it.
  set load [get_full_name [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]
  for {set i $count} {$i >= 1} {incr i -1} {
    set x [expr {$source_x + ($pin_x - $source_x) * ($i - 0.5) / ($count + 0.5)}]
    insert_buffer -load_pins [get_pins $load] -buffer_cell $repeater_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$band_y / double($dbu)}]] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]]
    set load [get_full_name [get_pins -of_objects $repeater -filter "direction == input"]]
  }
}
# The tool appends a number to each name, so the new cells are found by difference
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "ECO repeaters [llength $added] of $repeater_cell at about $repeater_spacing um"

# Legalize the changed cells alone
# Every other instance is locked for the detailed placer and gets its own status back after it.
set changed [dict create]
foreach name [concat $moved $added] {
  dict set changed $name 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]]} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach status $statuses {
  lassign $status inst placement
  $inst setPlacementStatus $placement
}
check_placement

estimate_parasitics -placement
response_slack "repeaters placed"

# Wires of every net whose pins moved or changed
set rerouted [dict create]
foreach port $ports {
  dict set rerouted [[lindex $port 1] getNet] 1
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted $net 1
    }
  }
}
foreach net [dict keys $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets_rerouted [dict size $rerouted]"
global_route -end_incremental

estimate_parasitics -global_routing
response_slack "global route"
report_checks -path_delay max -corner slow -to [get_ports resp*] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -from [get_ports step_*] -digits 1

# Detailed route, with as many passes as the base had
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_io_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
