# Setup ECO on the routed database, second half: apply the list of swaps
#
# Sourced by the flow before the final report (PRE_FINAL_REPORT_TCL), on the routed and filled
# database, which has never been extracted and so still holds the patches of detailed routing.
# The lists come from flow/clock_balance.tcl and flow/eco_plan.tcl, one instance and its new
# master per line, and the clock swaps go first. A line that names no instance or no master, or an
# instance whose master has another footprint, stops the flow.

set block [ord::get_db_block]
set db [ord::get_db]
foreach list_file [list $::env(RESULTS_DIR)/6_0_clock_swaps.txt $::env(RESULTS_DIR)/6_0_eco_swaps.txt] {
  if {![file exists $list_file]} {
    error "ECO: $list_file is missing"
  }
  set applied 0
  set in [open $list_file r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2} {
      error "ECO: cannot parse '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: no instance or master for '$line'"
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
}
