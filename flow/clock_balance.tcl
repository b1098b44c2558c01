# Clock balance on the routed database: LVT to SLVT swaps of clock tree cells
#
# Run through the flow's 'run' target on the routed database, in a session that writes no
# database, only 6_0_clock_swaps.txt, which flow/clock_apply.tcl applies before the hold stage.
# The tree is balanced at CTS against estimated wires, and on r07 the routed tree ran 24 ps (west end) to
# 48 ps (x 190 to 237 um) later than that estimate at SS, which took the skew from 47.5 to 76.6 ps.
# An SLVT twin has its LVT cell's footprint and pins, so a swap leaves the routing as it is. The
# flow's libraries hold no RVT cells, so a sub-tree can only be made earlier.

# Balance stops at 30 ps of skew at SS or after 100 swaps. On r07 the first 52 swaps took the
# skew from 76.6 to 30.0 ps, and 80 swaps only to 26.5 ps.
set balance_target 30.0
set balance_swaps 100

# A swap must make the latest register at least this much earlier
set balance_gain 0.5

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics
# DMM_CLOCK_SPEF names a SPEF extracted from this database before, to save the extraction.
if {[info exists ::env(DMM_CLOCK_SPEF)] && $::env(DMM_CLOCK_SPEF) ne ""} {
  read_spef $::env(DMM_CLOCK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_clock.spef
  read_spef $::env(RESULTS_DIR)/6_0_clock.spef
}

# Tree below the clock port
# Every buffer and clock gate is a node. Each node keeps its parent and the clock pins of the
# registers below it.
set block [ord::get_db_block]
set parents [dict create]
set below [dict create]
set registers {}
set stack [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $stack]} {
  set stack [lassign $stack item]
  lassign $item net path
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set parents $name [lindex $path end]
      dict set below $name {}
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend stack [list [[$inst findITerm $output] getNet] [concat $path [list $name]]]
    } elseif {![string match ICG* $master]} {
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      lappend registers $pin
      foreach node $path {
        dict lappend below $node $pin
      }
    }
  }
}
puts "CLOCK tree nodes [dict size $parents] registers [llength $registers]"

# Late arrival of the rising edge at the slow corner, in ps
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc figures {label} {
  lassign [spread $::registers] low high
  puts [format "CLOCK %s arrival %.1f to %.1f ps skew %.1f ps setup_wns_ps %.1f hold_wns_fast_ps %.1f" $label \
    $low $high [expr {$high - $low}] [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

# The SLVT twin of an LVT cell, or "" if there is none
proc twin {inst} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Floors of setup and hold
# They are read before the first arrival: the first timing query builds the graph, and a property
# query without it crashes the session.
set setup_floor [expr {min(0.0, [worst_slack -corner slow -max])}]
set hold_floor [expr {min(0.0, [worst_slack -corner fast -min])}]
figures before

# Speed up the latest registers
# The latest register's path is searched from the root down for the first LVT node whose swap
# makes that register earlier without making any register later than it was or earlier than the
# earliest, and without taking setup at the slow corner or hold at the fast corner below their
# floors. A swap that fails is taken back, and the node is not tried again.
set swapped [dict create]
set tried [dict create]
for {set count 0} {$count < $balance_swaps} {} {
  lassign [spread $registers] low high
  if {$high - $low <= $balance_target} {
    break
  }
  set latest ""
  foreach pin $registers {
    if {[arrival $pin] == $high} {
      set latest $pin
      break
    }
  }
  set path {}
  foreach node [dict keys $parents] {
    if {$latest in [dict get $below $node]} {
      lappend path $node
    }
  }
  set done 0
  foreach node $path {
    set inst [$block findInst $node]
    if {[dict exists $tried $node] || [twin $inst] eq ""} {
      continue
    }
    dict set tried $node 1
    set old [$inst getMaster]
    $inst swapMaster [twin $inst]
    lassign [spread $registers] new_low new_high
    if {[arrival $latest] < $high - $balance_gain && $new_high <= $high + 0.05 && $new_low >= $low - 0.05 \
          && [worst_slack -corner slow -max] >= $setup_floor && [worst_slack -corner fast -min] >= $hold_floor} {
      dict set swapped $node [[$inst getMaster] getName]
      puts [format "CLOCK swap %s to %s, latest %.1f ps" $node [[$inst getMaster] getName] $new_high]
      set done 1
      incr count
      break
    }
    $inst swapMaster $old
  }
  if {!$done} {
    break
  }
}
figures after
puts "CLOCK swaps [dict size $swapped]"

# The list, in name order
# Each line is a Tcl list, so that names with escaped brackets (the cloned clock gates of the
# address map) come back whole through lassign in flow/eco.tcl.
set out [open $::env(RESULTS_DIR)/6_0_clock_swaps.txt.new w]
foreach name [lsort [dict keys $swapped]] {
  puts $out [list $name [dict get $swapped $name]]
}
close $out
file rename -force $::env(RESULTS_DIR)/6_0_clock_swaps.txt.new $::env(RESULTS_DIR)/6_0_clock_swaps.txt
