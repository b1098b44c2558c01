# Repair of the routed database: the router's shorts
#
# Tried in run r06b and not part of the flow, since on r06's routes it left 7 markers where the
# router had left 1.
#
# The wires of every net with a short in the router's last report are destroyed and routed again.
# Timing is reported from the extraction of flow/route_extract.tcl, and hold is not repaired here:
# in r06, 55 hold buffers put in at this stage left the router with 60 markers where it had 1.
# With no short, the routed database is written as it is, as 5_4_repair.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# One SPEF serves both corners, read for each of them: read once, it left the fast corner's hold a
# few ps off sign-off's in r06
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route.spef
}

set block [ord::get_db_block]

proc repair_figures {label} {
  puts [format "REPAIR %s setup_wns_ps %.1f hold_wns_slow_ps %.1f hold_wns_fast_ps %.1f hold_failing %d" $label \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min] \
    [sta::endpoint_violation_count min]]
}
repair_figures routed

# Nets at the router's shorts
set shorted [dict create]
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set type ""
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (\S+)} $line -> type]} {
    continue
  }
  if {$type eq "Short" && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set shorted $net 1
        }
      }
    }
  }
}
close $report
puts "REPAIR nets_at_shorts [dict size $shorted]"

if {![dict size $shorted]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
  exit
}

# The global router starts from the flow's layer adjustments. It starts and ends with congestion
# allowed, since its start routes every net again without the extra iterations that cleared the
# stage's overflow.
remove_fillers
source $::env(FLOW_SCRIPTS)/global_route_pre.tcl
global_route -start_incremental -allow_congestion

# New routes for the nets at shorts
foreach net [dict keys $shorted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "REPAIR nets_rerouted [dict size $shorted]"
global_route -end_incremental -allow_congestion

# Detailed route, again after each stop at a pin without an access point
# The router can stop (DRT-1231) at a pin of an untouched net. That net then loses its wires too
# and the router runs again.
# Up to 20 passes, where the flow has 5: on r06's routes both left 7 markers.
set log_file $::env(LOG_DIR)/5_4_repair.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 20 -verbose 1
  } message]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error "route repair: detailed routing stopped in attempt $attempt: $message"
  }
  set channel [open $log_file]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "REPAIR no access point at $pin: [[$iterm getNet] getName] is routed again"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
if {![design_is_routed]} {
  error "route repair: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set markers 0
set report [open $::env(REPORTS_DIR)/5_4_repair_drc.rpt]
while {[gets $report line] >= 0} {
  incr markers [regexp {^violation type:} $line]
}
close $report
puts "REPAIR markers_left $markers"
orfs_write_db $::env(RESULTS_DIR)/5_4_repair.odb
