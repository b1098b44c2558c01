# Macro clocks, port budgets against the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(DMM_FUNC_SDC)
estimate_parasitics -placement

# Macro clock pins on the register tree
# Each pin goes to the tree net near it whose arrival at the fast corner is closest to 30 ps
# before the flops' mean, which covers the macros' 50 ps input hold with clock-to-output and wire.
set early 30e-12

# A net of the tree that reaches the clock port through buffers alone, with no clock gate
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

lassign [::clock_arrival::measure core_clk] clock pins means
set target [expr {[dict get $means fast] - $early}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_clock $net]} {
    continue
  }
  set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrival core_clk fast]} {
    continue
  }
  set box [$inst getBBox]
  lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $arrival core_clk fast]]
}
if {![llength $taps]} {
  error "no clock tree buffer found for the macro clocks"
}
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) * 1e12 + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival $distance]
    }
  }
  lassign $best net cost arrival distance
  $iterm connect $net
  puts [format "Macro clock %s/%s on %s: %.1f ps at the fast corner against %.1f, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {$arrival * 1e12}] \
    [expr {$target * 1e12}] $distance]
}
estimate_parasitics -placement

# Port delays count from the tree's mean arrival, so the SDC is read again with the macros on it
source $::env(DMM_FUNC_SDC)
report_clock_skew

# Repair at the slow and the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
