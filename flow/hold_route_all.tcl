# Hold repair, fallback route: every signal net routed again from its guides
#
# Run only if the route of the touched nets with every other net held (flow/route_held.tcl) left
# markers. Every signal net of the hold stage's database loses its wires and the detailed router
# starts afresh from the guides, as the I/O ECO's own route does; clock nets keep theirs. This is
# the route that e08 settled on, after routing only the touched nets on e07's database had left
# 14 to 30 markers that no pass removed. The router can stop (DRT-1231) at a pin without an access
# point. That net then loses its wires too and the router runs again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_hold_edit.odb 6_0_hold_edit.sdc
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "HOLD nets_routed_again $routed"
set report $::env(REPORTS_DIR)/6_0_hold_drc.rpt
set log_file $::env(LOG_DIR)/6_0_hold_route_all.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error "HOLD: detailed routing stopped in attempt $attempt: $message"
  }
  set channel [open $log_file]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "HOLD no access point at $pin: [[$iterm getNet] getName] is routed again"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
if {![design_is_routed]} {
  error "HOLD: the design has unrouted nets"
}
set markers 0
set channel [open $report]
while {[gets $channel line] >= 0} {
  incr markers [regexp {^violation type:} $line]
}
close $channel
puts "HOLD routing_markers $markers"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
