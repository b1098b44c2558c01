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
  puts [format "ECO %s response_slack_ps %.1f setup_wns_ps %.1f hold_wns_fast_ps %.1f" $label \
    [get_property $path slack] [worst_slack -max] [worst_slack -corner fast -min]]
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

# Fill comes out before any cell moves
remove_fillers

# Pins
foreach port $ports {
  lassign $port x bterm box
  set center [expr {($x + $shift) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list $center [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] -pin_size [list $pin_width $pin_length] \
    -force_to_die_boundary
}

# Port buffers to the new pins
# Each port is driven by the flow's output buffer, which moves under its pin. The buffers take
# the three lowest rows in turn, since 130 of them side by side would fill 49 of the bus's 50 um
# in one row. Each buffer's input net then spans the strip from the response register and gets
# repeaters.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set port_rows [lmap item [lrange $rows 0 2] {lindex $item 1}]
set lowest_row [lindex $port_rows 0]
set site_width [[$lowest_row getSite] getWidth]
set row_x [lindex [$lowest_row getOrigin] 0]

set port_master [$db findMaster BUFx4_ASAP7_75t_L]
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
  if {[$buffer_master getWidth] < [$port_master getWidth]} {
    $buffer swapMaster $port_master
    set buffer_master $port_master
  }
  set pin_x [expr {[lindex $port 0] + $shift}]
  set x [expr {$row_x + (($pin_x - [$buffer_master getWidth] / 2 - $row_x) / $site_width) * $site_width}]
  set row [lindex $port_rows [expr {[llength $moved] % 3}]]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setOrient [$row getOrient]
  lappend moved [$buffer getName]
  lappend long_nets [list [$input getNet] $buffer $pin_x]
}
estimate_parasitics -placement
response_slack "pins moved"

# Drivers beside the response registers
# The scan flop has only QN, and the flow placed the inverter after it, and any buffer that repair
# added, near the old pin, up to 60 um below the register. QN then drove that wire at up to 220 ps
# of slew. These cells move next to their register, and the one that drives the long net takes a
# stronger size of its own kind.
set strong [dict create INV INVx6_ASAP7_75t_L BUF BUFx6f_ASAP7_75t_L]
foreach long $long_nets {
  lassign $long net buffer pin_x
  set chain {}
  set register ""
  set sink $buffer
  while {$register eq ""} {
    set driver ""
    foreach iterm [$sink getITerms] {
      if {[$iterm isInputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    }
    set kind [string range [[$driver getMaster] getName] 0 2]
    if {$driver eq ""} {
      error "ECO: no driver ahead of [$sink getName]"
    } elseif {[[$driver getMaster] isSequential]} {
      set register $driver
    } elseif {$kind in {INV BUF}} {
      lappend chain $driver
      set sink $driver
    } else {
      error "ECO: [$buffer getName] follows [$driver getName], not a register, inverter or buffer"
    }
  }
  if {![llength $chain]} {
    error "ECO: [$buffer getName] is driven by its register directly"
  }
  set first [lindex $chain 0]
  $first swapMaster [$db findMaster [dict get $strong [string range [[$first getMaster] getName] 0 2]]]
  lassign [$register getLocation] x y
  set x [expr {$x + [[$register getMaster] getWidth]}]
  foreach inst [lreverse $chain] {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend moved [$inst getName]
  }
}
estimate_parasitics -placement
response_slack "drivers moved"

# Repeaters
# Each long net runs east at its register's height and then down to its pin, so that the 130 nets
# spread over the strip's height on the horizontal layers and meet only on the vertical ones near
# the pins. Run e03 took them along the line to the pins, which gathered them in the lowest rows
# east of x = 200 um, and detailed routing stalled there at 2,467 markers. The repeaters stand
# about 80 um apart along that path. Global routes ran up to 1.7 times the straight distance in
# run e03, and a BUFx12f still drives such a segment on M4 within about 65 ps.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_spacing 80.0
set spacing [expr {$repeater_spacing * $dbu}]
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
  set buffer_y [lindex [$buffer getLocation] 1]
  set across [expr {abs($pin_x - $source_x)}]
  set down [expr {abs($source_y - $buffer_y)}]
  set count [expr {int(ceil(double($across + $down) / $spacing)) - 1}]
  # Repeaters go in from the port buffer back to the source, each driving the one inserted before it
  set load [get_full_name [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]
  for {set i $count} {$i >= 1} {incr i -1} {
    set along [expr {($across + $down) * double($i) / ($count + 1)}]
    if {$along <= $across} {
      set x [expr {$source_x + ($pin_x > $source_x ? $along : -$along)}]
      set y $source_y
    } else {
      set x $pin_x
      set y [expr {$source_y + ($buffer_y > $source_y ? 1 : -1) * ($along - $across)}]
    }
    insert_buffer -load_pins [get_pins $load] -buffer_cell $repeater_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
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

# Wires of every signal net
# The nets whose pins moved or changed need new routes, and so do their neighbours: the detailed
# router keeps the wires that it finds, and with only the 676 changed nets to route it stalled at
# 2,467 markers in run e03 and at about 3,200 in run e05, where the new routes met the old ones
# in the dense logic. Every signal net is therefore routed again. The clock nets keep their wires,
# so the tree's arrivals stay as they were.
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
puts "ECO nets_changed [dict size $rerouted]"
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets_rerouted $destroyed"

# Global route
# Resistance-aware layer assignment puts the most critical nets on the low-resistance layers. The
# response budget is tightened to 1000 ps while the router runs, so that the 676 changed nets are
# the most critical ones and go to M4 to M7. Without it they took M2 and M3 in steps of a few um,
# and segments meant to be 80 um long carried up to 46 fF (run e03). The constraints are read
# again afterwards.
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_output_delay {*}[at_mean_arrival core_clk] -max 1000 [get_ports resp*]
global_route -congestion_iterations 30 -resistance_aware -critical_nets_percentage 2 -verbose
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Repair at global route
# Routing every signal net again moves the base's own paths by a few ps. In run e06 their setup
# slack fell from +1.9 to -12.7 ps, a scan input missed hold by 10.7 ps and one pin's slew reached
# 357 ps. The repairs of the flow's global route stage run here too, and only the cells that they
# add or resize are legalized.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc legalize_repairs {before} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
response_slack "global route before repair"

set before [cell_masters]
repair_design_helper
global_route -start_incremental
legalize_repairs $before
global_route -end_incremental
estimate_parasitics -global_routing

set before [cell_masters]
repair_timing_helper
global_route -start_incremental
legalize_repairs $before
global_route -end_incremental

estimate_parasitics -global_routing
response_slack "global route"
report_checks -path_delay max -corner slow -to [get_ports resp*] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -from [get_ports step_*] -digits 1

# Clock wires that end on a grid line over a pin
# The detailed router works in boxes of 7 by 7 global-route cells, shifted in each pass. A box in
# which a kept wire ends on a pin needs one of that pin's access points inside it, and otherwise
# the router stops (DRT-1231). The base's router split two clock wires exactly on a cell line over
# a clock gate's pin, with the pin's access point on the far side, and in the release run the box
# west of the line at x = 29.07 um stopped in pass 3 (run e11). Such a clock net is routed again
# with the signal nets, and every other clock net keeps its wires.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}
proc access_points {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set points {}
  foreach access [$iterm getPrefAccessPoints] {
    lassign [$access getPoint] px py
    if {$orient in {MY R180}} {
      set px [expr {$width - $px}]
    }
    if {$orient in {MX R180}} {
      set py [expr {$height - $py}]
    }
    lappend points [list [expr {$x + $px}] [expr {$y + $py}]]
  }
  return $points
}
set grid [$block getGCellGrid]
set grid_x [dict create]
set grid_y [dict create]
foreach line [$grid getGridX] {
  dict set grid_x $line 1
}
foreach line [$grid getGridY] {
  dict set grid_y $line 1
}
set split_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      lappend points [list $layer {*}$point]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $points]} {
        lassign [lindex $points end] - px py
        lappend points [list [[$via getBottomLayer] getName] $px $py] [list [[$via getTopLayer] getName] $px $py]
      }
    }
  }
  set found ""
  foreach iterm [$net getITerms] {
    set shapes [pin_shapes $iterm]
    set access [access_points $iterm]
    if {![llength $access]} {
      continue
    }
    foreach point $points {
      lassign $point layer px py
      set across 0
      foreach {lines coordinate} [list $grid_x 0 $grid_y 1] {
        set value [expr {$coordinate ? $py : $px}]
        if {![dict exists $lines $value]} {
          continue
        }
        set sides [lsort -unique [lmap ap $access {expr {([lindex $ap $coordinate] > $value) - ([lindex $ap $coordinate] < $value)}}]]
        if {$sides in {1 -1}} {
          set across 1
        }
      }
      if {!$across} {
        continue
      }
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] um on $layer"
        }
      }
    }
  }
  if {$found ne ""} {
    puts "ECO clock wire split on a grid line over a pin: [$net getName], $found"
    lappend split_clocks $net
  }
}
foreach net $split_clocks {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO clock_nets_rerouted [llength $split_clocks]"

# Detailed route, with as many passes as the base had
# The route runs once, and a route that stops or leaves a marker stops the ECO. eco/eco.mk checks
# the router's own final count in this session's log as well.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_io_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
set markers 0
set report [open $::env(REPORTS_DIR)/6_0_io_eco_drc.rpt]
while {[gets $report line] >= 0} {
  incr markers [regexp {^violation type:} $line]
}
close $report
puts "ECO routing_markers $markers"
if {$markers} {
  error "ECO: detailed routing left $markers markers"
}

# Fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_0_io_eco.odb
write_sdc $::env(RESULTS_DIR)/6_0_io_eco.sdc
