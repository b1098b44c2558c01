# Setup ECO on the routed database, first half: the list of LVT to SLVT swaps
#
# Run through the flow's 'run' target on the database of the hold stage (6_1_fill.odb, with the
# clock swaps of flow/clock_balance.tcl already in it), in a session of its own: extracting
# parasitics rewrites the wires of the database it runs on and drops the patches that detailed
# routing added (minimum-area and end-of-line fixes), so this session writes no database, only the
# list of swaps, and flow/eco.tcl applies the list to that database before the final report.
# The LVT and SLVT variants of an ASAP7 cell share their footprint and pins, so a swap leaves
# placement and routing as they are. Timing is at the slow corner with parasitics extracted from
# the routes. For each failing endpoint, worst first, the data-path cells of its worst path are
# swapped, the largest cell delay first, until the swaps are expected to cover the endpoint's miss.
# After each pass, the swaps on the worst hold path of every endpoint that then misses hold at the
# fast corner are taken back. Clock tree cells are not touched.
# SLVT stays under DMM_ECO_SLVT_SHARE of all cells (the specification allows 25%).

set eco_target 5.0
set eco_share [expr {[info exists ::env(DMM_ECO_SLVT_SHARE)] ? $::env(DMM_ECO_SLVT_SHARE) : 0.20}]
set eco_passes 4

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef

proc eco_figures {label} {
  puts [format "ECO %s setup_wns_ps %.1f tns_ps %.1f failing %d hold_wns_fast_ps %.1f" $label \
    [worst_slack -corner slow -max] \
    [total_negative_slack -corner slow -max] \
    [sta::endpoint_violation_count max] \
    [worst_slack -corner fast -min]]
}

# The SLVT twin of an LVT cell, or "" if there is none
# A level that sets DMM_ECO_FLOPS_LVT (dmm_950) keeps its flops LVT, since an SLVT scan flop
# launches earlier at FF and takes hold margin from its scan path.
proc eco_slvt_cell {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    return ""
  }
  if {[info exists ::env(DMM_ECO_FLOPS_LVT)] && [regexp {^(DFF|SDF)} $master]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

proc eco_cell_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# Clock network instances: the tree's buffers, the clock gates and the macro clock buffers
set clock_insts [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_insts [[$iterm getInst] getName] 1
    }
  }
}

eco_figures before
lassign [eco_cell_count] total slvt
set budget [expr {int($eco_share * $total) - $slvt}]
puts "ECO cells $total slvt $slvt budget $budget"

set swaps 0
set reverted 0
set swapped [dict create]
set hold_floor [expr {min(0.0, [worst_slack -corner fast -min])}]
for {set pass 1} {$pass <= $eco_passes && $budget > 0} {incr pass} {
  # Endpoints first: a swap invalidates every path found before it, but not pins and instances
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend endpoints [get_property $path endpoint]
  }
  if {![llength $endpoints]} {
    break
  }
  set pass_swaps 0
  foreach endpoint $endpoints {
    if {$budget <= 0} {
      break
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    set slack [get_property $path slack]
    if {$slack >= $eco_target} {
      continue
    }
    # LVT cells of the worst path with their delays
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && $inst ne "" && [get_property $pin direction] eq "output"} {
        if {![dict exists $clock_insts [get_full_name $inst]] && [eco_slvt_cell $inst] ne ""} {
          lappend cells [list [expr {$arrival - $previous}] $inst]
        }
      }
      set previous $arrival
    }
    # Largest delays first, until the swaps are expected to cover the miss: an SLVT cell is
    # taken to be about a fifth faster than its LVT twin
    set needed [expr {$eco_target - $slack}]
    foreach cell [lsort -real -decreasing -index 0 $cells] {
      if {$needed <= 0 || $budget <= 0} {
        break
      }
      lassign $cell delay inst
      set old [lindex [get_lib_cells -of_objects $inst] 0]
      replace_cell $inst [eco_slvt_cell $inst]
      dict set swapped [get_full_name $inst] [list $inst $old]
      set needed [expr {$needed - 0.2 * $delay}]
      incr swaps
      incr pass_swaps
      incr budget -1
    }
  }
  # Take back the swaps on the worst hold path of every endpoint that now misses hold
  if {[worst_slack -corner fast -min] < $hold_floor} {
    set hold_endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_floor] {
      lappend hold_endpoints [get_property $path endpoint]
    }
    foreach endpoint $hold_endpoints {
      set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
      set undo {}
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [dict exists $swapped [get_full_name $inst]]} {
          lappend undo [get_full_name $inst]
        }
      }
      foreach name [lsort -unique $undo] {
        lassign [dict get $swapped $name] inst old
        replace_cell $inst $old
        dict unset swapped $name
        incr reverted
        incr budget
      }
    }
  }
  eco_figures "pass $pass ($pass_swaps swaps)"
  if {$pass_swaps == 0} {
    break
  }
}

# Launch clocks of the endpoints that still miss
# At a level that sets DMM_ECO_CLOCK_LEAVES (dmm_950), an endpoint that still misses setup once its
# data paths are on SLVT gets the clock leaf of its launch register swapped to SLVT, which clocks
# the leaf's registers a few ps earlier. The swap is kept only if the endpoint gains and hold at the
# fast corner stays above its floor.
if {[info exists ::env(DMM_ECO_CLOCK_LEAVES)]} {
  set leaves 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
    set flop [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$slack >= 0 || $flop eq ""} {
      continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $flop] {
      if {[get_property $pin is_clock]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst eq "" || [dict exists $swapped [get_full_name $inst]]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem] || ![llength [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]]} {
      continue
    }
    set old [lindex [get_lib_cells -of_objects $inst] 0]
    replace_cell $inst [lindex [get_lib_cells */${stem}_ASAP7_75t_SL] 0]
    set gained [get_property [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0] slack]
    if {$gained > $slack && [worst_slack -corner fast -min] >= $hold_floor} {
      dict set swapped [get_full_name $inst] [list $inst $old]
      puts [format "ECO clock leaf %s to SLVT for %s: %.1f to %.1f ps" [get_full_name $inst] \
        [get_full_name $endpoint] $slack $gained]
      incr swaps
      incr leaves
    } else {
      replace_cell $inst $old
    }
  }
  eco_figures "clock leaves ($leaves swaps)"
}

lassign [eco_cell_count] total slvt
puts [format "ECO swaps %d taken_back_for_hold %d slvt_cells %d of %d (%.1f%%)" $swaps $reverted $slvt $total \
  [expr {100.0 * $slvt / $total}]]
eco_figures after
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

# The list: one instance and its new master per line, in name order
set out [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt.new w]
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] inst old
  puts $out [list $name [get_property [lindex [get_lib_cells -of_objects $inst] 0] name]]
}
close $out
file rename -force $::env(RESULTS_DIR)/6_0_eco_swaps.txt.new $::env(RESULTS_DIR)/6_0_eco_swaps.txt
