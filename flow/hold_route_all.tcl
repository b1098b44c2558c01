# Hold repair, fallback route: every signal net routed again from its guides
#
# Run only if the route of the touched nets with every other net held (flow/route_held.tcl) left
# markers. Every signal net of the hold stage's database loses its wires and the detailed router
# starts afresh from the guides, as the I/O ECO's own route does; clock nets keep theirs. This is
# the route that e08 settled on, after routing only the touched nets on e07's database had left
# 14 to 30 markers that no pass removed. The router can stop (DRT-1231) at a pin without an access
# point. The session then lists that pin's net and fails, and the next session routes it again
# from the guides with the rest, starting from the hold stage's database, so that no marker of the
# stopped route is counted in the next one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_hold_edit.odb 6_0_hold_edit.sdc
set block [ord::get_db_block]

# Nets at pins without access in earlier sessions
set access_file $::env(RESULTS_DIR)/6_0_hold_access.txt
set again {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set again [split [string trim [read $channel]] \n]
  close $channel
}

set routed 0
foreach net [$block getNets] {
  set listed [expr {[$net getName] in $again}]
  if {([$net getSigType] eq "SIGNAL" || $listed) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "HOLD nets_routed_again $routed, [llength $again] of them at pins without access before"

set report $::env(REPORTS_DIR)/6_0_hold_drc.rpt
file delete $report
set failed [catch {
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
if {$failed} {
  if {![string match *DRT-1231* $message]} {
    error "HOLD: detailed routing stopped: $message"
  }
  set channel [open $::env(HOLD_ROUTE_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set added 0
  set channel [open $access_file a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $again} {
      puts "HOLD no access point at $pin: [[$iterm getNet] getName] is routed again in the next session"
      puts $channel [[$iterm getNet] getName]
      incr added
    }
  }
  close $channel
  if {$added == 0} {
    error "HOLD: detailed routing stopped at pins without access that no new net explains: $message"
  }
  puts "HOLD route again"
  exit 1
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
