# VT plan: the critical paths' logic on SLVT
#
# Sourced by flow/clock_tree.tcl once the tree is built and balanced, before timing repair, at a
# level that sets DMM_VT_SHARE (dmm_950). Timing is at the slow corner with the propagated clock
# and placement parasitics. For each endpoint below DMM_VT_TARGET_PS, worst first, the LVT logic
# cells of its worst path are swapped to their SLVT twins, the largest cell delay first, until the
# swaps are expected to cover the endpoint's miss. An SLVT cell is taken as 0.81 of its twin's delay
# (run f00). Flops and clock cells stay LVT: an SLVT flop would also shorten its scan path, whose
# hold is tight. The twins share footprint and pins, so placement is unchanged. SLVT stays under
# DMM_VT_SHARE of all cells (the specification allows 25%); hold is left to the hold stages.

set vt_target $::env(DMM_VT_TARGET_PS)
set vt_share $::env(DMM_VT_SHARE)
set vt_passes 4
set vt_gain 0.19

proc vt_figures {label} {
  puts [format "VT %s setup_wns_ps %.1f tns_ps %.1f failing %d" $label \
    [worst_slack -corner slow -max] \
    [total_negative_slack -corner slow -max] \
    [sta::endpoint_violation_count max]]
}

proc vt_counts {} {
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

# The SLVT twin of an LVT logic cell, or "" for a flop, a clock gate or a cell without one
proc vt_twin {inst} {
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_SL] 0]
}

# Clock network: the instances that drive a clock net
set vt_clock [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set vt_clock [[$iterm getInst] getName] 1
      }
    }
  }
}

vt_figures before
lassign [vt_counts] total slvt
set budget [expr {int($vt_share * $total) - $slvt}]
puts "VT cells $total slvt $slvt budget $budget target_ps $vt_target"

# A swap drops the placement parasitics of the nets at the cell until they are estimated again, so
# each pass chooses its swaps from one timing of all the paths, applies them together and then
# estimates again. A cell chosen for an earlier path of the pass counts towards every later path
# that passes through it.
set swaps 0
for {set pass 1} {$pass <= $vt_passes && $budget > 0} {incr pass} {
  set chosen [dict create]
  set pass_swaps 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $vt_target -sort_by_slack] {
    if {$budget <= 0} {
      break
    }
    set needed [expr {$vt_target - [get_property $path slack]}]
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && $inst ne "" && [get_property $pin direction] eq "output"
          && ![dict exists $vt_clock [get_full_name $inst]]} {
        set delay [expr {$arrival - $previous}]
        if {[dict exists $chosen [get_full_name $inst]]} {
          set needed [expr {$needed - $vt_gain * $delay}]
        } elseif {[vt_twin $inst] ne ""} {
          lappend cells [list $delay $inst]
        }
      }
      set previous $arrival
    }
    foreach cell [lsort -real -decreasing -index 0 $cells] {
      if {$needed <= 0 || $budget <= 0} {
        break
      }
      lassign $cell delay inst
      dict set chosen [get_full_name $inst] $inst
      set needed [expr {$needed - $vt_gain * $delay}]
      incr budget -1
    }
  }
  dict for {name inst} $chosen {
    replace_cell $inst [vt_twin $inst]
    incr pass_swaps
    incr swaps
  }
  estimate_parasitics -placement
  vt_figures "pass $pass ($pass_swaps swaps)"
  if {$pass_swaps == 0} {
    break
  }
}

lassign [vt_counts] total slvt
puts [format "VT swaps %d slvt_cells %d of %d (%.1f%%)" $swaps $slvt $total [expr {100.0 * $slvt / $total}]]
vt_figures after
