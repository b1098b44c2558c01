# Hold repair of a routed database: delay cells at the endpoints that the hold plans list
#
# The plans time hold on extracted parasitics in both modes at both corners. Each listed endpoint
# gets a chain of delay cells on its input net, placed next to its pin. Only the new cells are
# legalized, and the nets whose pins changed get new guides. This session writes the changed
# database for the routing sessions (below). With no endpoint listed, it writes the database as it
# was read as 6_1_fill.odb, and nothing is routed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(HOLD_SLACK_MARGIN)

# Worst slack of each endpoint at each corner, over both modes
set needed [dict create]
foreach list_file $::env(HOLD_LISTS) {
  set channel [open $list_file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      error "HOLD: cannot parse '$line' in $list_file"
    }
    lassign $line pin mode corner slack
    set key [list $pin $corner]
    if {![dict exists $needed $key] || $slack < [dict get $needed $key]} {
      dict set needed $key $slack
    }
  }
  close $channel
}
set endpoints [lsort -unique [lmap key [dict keys $needed] {lindex $key 0}]]
puts "HOLD endpoints_below_margin [llength $endpoints]"

# Slew on the routed database
# With DMM_SLEW_REPAIR_PS set (dmm_950), every input pin whose extracted slew, the worst over both
# corners, is above that figure is found here, by net. The extraction of this stage gave the same
# slew as sign-off's on the one net that failed it in run f02 (0.332 ns at FF, against the kit's
# 0.32 ns limit), where design repair at global route, with its 10% margin on the estimate, had
# left it. Each such net gets one buffer at the mean location of its pins over the figure, which
# then drive only that buffer's short net; the buffer is placed and routed with the delay cells.
# Clock nets are not changed here: a clock pin over the figure is printed and left to sign-off.
set slew_nets [dict create]
if {[info exists ::env(DMM_SLEW_REPAIR_PS)] && $::env(DMM_SLEW_REPAIR_PS) ne ""} {
  set slew_limit $::env(DMM_SLEW_REPAIR_PS)
  set slew_pins 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    incr slew_pins
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      error "HOLD: [get_full_name $pin] is over the slew figure and has no net"
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "HOLD slew clock pin %s %.1f ps left as it is" [get_full_name $pin] $slew]
      continue
    }
    dict lappend slew_nets [$net getName] [get_full_name $pin]
  }
  puts [format "HOLD slew_over_ps %s pins %d nets %d" $slew_limit $slew_pins [dict size $slew_nets]]
}

if {![llength $endpoints] && ![dict size $slew_nets]} {
  puts "HOLD nothing to repair: no endpoint below the margin of $margin ps, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

proc endpoint_slack {pin corner kind} {
  set path [lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
  if {$path eq ""} {
    return "untimed"
  }
  return [format %.1f [get_property $path slack]]
}

# Delay of a cell on the worst hold path to a pin
proc cell_delay {pin corner name} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
  set input ""
  set output ""
  foreach point [get_property $path points] {
    switch [get_full_name [get_property $point pin]] \
      $name/A {set input [get_property $point arrival]} \
      $name/Y {set output [get_property $point arrival]}
  }
  if {$input eq "" || $output eq ""} {
    error "HOLD: $name is not on the worst hold path to [get_full_name $pin] at the $corner corner"
  }
  return [expr {$output - $input}]
}

# Delay cells
# The flow bars the *xp* cells, the platform's delay cells among them, so the chain is built
# from the buffer that the flow's own hold repair uses. Its length follows from the first cell's
# own delay at each corner: the slack that this session reads is not the plans', since with both
# corners loaded the port budgets count from another register, and the moved pin's net has lost
# its parasitics.
set cell [lindex [get_lib_cells */$::env(HOLD_CELL)] 0]
set inserted {}
set touched [dict create]
set index 0

# Slew buffers, ahead of the delay cells: they only add delay on the paths through them
if {[dict size $slew_nets]} {
  set slew_cell [lindex [get_lib_cells */$::env(DMM_SLEW_REPAIR_CELL)] 0]
  if {$slew_cell eq ""} {
    error "HOLD: no slew buffer cell $::env(DMM_SLEW_REPAIR_CELL)"
  }
}
dict for {net_name pin_names} $slew_nets {
  set pins [get_pins $pin_names]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "HOLD: [get_full_name $pin] has no shape to place a slew buffer by"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  set net [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set touched $net_name 1
  insert_buffer -buffer_cell $slew_cell -load_pins $pins -location $location \
    -buffer_name post_route_slew_ -net_name post_route_slew_net_
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  set new_net [$iterm getNet]
  set name [[[$new_net getFirstOutput] getInst] getName]
  lappend inserted $name
  dict set touched [$new_net getName] 1
  puts [format "HOLD slew net %s loads %d moved %d to %s %s at %.1f %.1f" $net_name $loads \
    [llength $pins] $name [$new_net getName] {*}$location]
}
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "HOLD: $pin_name is not a pin of the netlist"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "HOLD: $pin_name has no shape to place a delay cell at"
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set touched [[$iterm getNet] getName] 1

  set count 0
  set chain 1
  set delays {}
  set worst {}
  while {$count < $chain} {
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name post_route_hold_ -net_name post_route_hold_net_
    incr index

    # The command may add a number to the names that it is given
    set net [$iterm getNet]
    set name [[[$net getFirstOutput] getInst] getName]
    lappend inserted $name
    dict set touched [$net getName] 1
    incr count
    if {$count == 1} {
      foreach corner {slow fast} {
        set delay [cell_delay $pin $corner $name]
        if {$delay <= 0} {
          error "HOLD: the delay cell at $pin_name has no delay at the $corner corner"
        }
        lappend delays [format %.1f $delay]
        set slack [expr {[dict exists $needed [list $pin_name $corner]] ? [dict get $needed [list $pin_name $corner]] : $margin}]
        lappend worst [format %.1f $slack]
        set chain [expr {max($chain, int(ceil(($margin - $slack) / $delay)))}]
      }
      set chain [expr {min($chain, $::env(HOLD_MAX_CHAIN))}]
    }
  }
  puts [format "HOLD %s cells %d hold_ps %s cell_delay_ps %s setup_slow_ps %s" $pin_name $count \
    [join $worst /] [join $delays /] [endpoint_slack $pin slow max]]
}
puts "HOLD cells_added [llength $inserted]"

# Legalize the new cells
# Fill goes first, so that the cells find room next to their pins. Every other cell is locked
# while the placer runs. A site kept free on each side of a new cell leaves room for the router
# to reach the pins of both.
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
  puts [format "HOLD placed %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Fill and supplies
# Fill is placed again around the new cells before routing: it has no signal pin, and its rails
# are the rows' own.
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
puts "HOLD nets_with_new_guides [dict size $touched]"
global_route -congestion_iterations 30 -allow_congestion -verbose

# Results for the routing sessions
# The touched nets are routed with every other net held (flow/route_held.tcl), and their wires are
# copied into this database (flow/route_splice.tcl). If that leaves markers, every signal net is
# routed again from the guides of this session's global route instead (flow/hold_route_all.tcl).
set channel [open $::env(RESULTS_DIR)/6_0_hold_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel [list $name]
}
close $channel
write_def $::env(RESULTS_DIR)/6_0_hold_edit.def
orfs_write_db $::env(RESULTS_DIR)/6_0_hold_edit.odb
write_sdc $::env(RESULTS_DIR)/6_0_hold_edit.sdc
