# Master swaps from a list, one instance and its new master per line
#
# The lists come from flow/clock_balance.tcl and flow/eco_plan.tcl. Each line is a Tcl list, so
# that names with escaped brackets come back whole. A line that names no instance or no master, or
# an instance whose master has another footprint, stops the session. An LVT cell and its SLVT twin
# share footprint and pins, so a swap leaves placement and routing as they are.

proc apply_swaps {list_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![file exists $list_file]} {
    error "ECO: $list_file is missing"
  }
  set applied 0
  set in [open $list_file r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2} {
      error "ECO: cannot parse '$line' in $list_file"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: no instance or master for '$line' in $list_file"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "ECO: $master_name has another footprint than [$old getName] at $name"
    }
    if {![$inst swapMaster $master]} {
      error "ECO: the swap at '$line' failed"
    }
    incr applied
  }
  close $in
  puts "ECO applied $applied swaps from [file tail $list_file]"
  return $applied
}
