# Clock arrival at the registers and the macros after the tree, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Register arrivals at each corner, and their spread
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} [dict get $registers core_clk] {
    lappend times [dict get $corners $corner]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "REPORT %s registers %d arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" $corner [llength $times] \
    [expr {[lindex $times 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $times end] * 1e12}] \
    [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
}

# Macro clock pins against the registers' mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk}} {
      continue
    }
    set vertex [lindex [[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    puts [format "REPORT macro %s %s slow %.1f fast %.1f ps" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {[dict get $arrival core_clk slow] * 1e12}] [expr {[dict get $arrival core_clk fast] * 1e12}]]
  }
}

puts [format "REPORT setup_wns_slow_ps %.1f tns %.1f" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts [format "REPORT hold_wns_fast_ps %.1f slow %.1f" [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "REPORT cells %d slvt_pct %.1f" $cells [expr {100.0 * $slvt / $cells}]]
