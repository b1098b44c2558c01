# Rule check of a whole routed database, and the inputs of its repair
#
# The detailed router's own count covers the rules between the nets that it routes, but not every
# rule against a special net's shapes (flow/route_splice.tcl). The hold stage's fallback route of
# every signal net (flow/hold_route_all.tcl) is therefore checked again here over the whole die,
# for the markers between a supply net's shapes and another net.
#
# With no marker the database is left as it is. Otherwise the signal nets at the markers lose their
# wires, and the session writes ROUTE_HELD_STEM_edit.odb, .def and .sdc with the list of those nets
# (ROUTE_HELD_STEM_nets.txt) and a keep-out at each marker (ROUTE_HELD_STEM_keepout.txt), from
# which flow/route_held.tcl routes them with every other net held and flow/route_splice.tcl copies
# their wires back (flow/flow.mk, ROUTE_CHECK). A marker without a signal net, or a marker that the
# session cannot read, fails the session. A marker between supply nets alone is left to the layout
# rule check, as sign-off's routing check leaves it.
#
# Environment: ROUTE_CHECK_DATABASE (stem of the database in RESULTS_DIR), ROUTE_HELD_STEM,
# ROUTE_HELD_TAG.

set database $::env(ROUTE_CHECK_DATABASE)
set stem $::env(ROUTE_HELD_STEM)
set tag $::env(ROUTE_HELD_TAG)
source $::env(SCRIPTS_DIR)/load.tcl
load_design ${database}.odb ${database}.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supplies 0
set between_nets 0
set markers [dict create]
set report $::env(REPORTS_DIR)/${stem}_whole_check.rpt
file delete $report
drt::check_drc -output_file $report -marker_name ${stem}_whole_check
if {![file exists $report]} {
  error "$tag: the rule check wrote no report"
}
set channel [open $report]
set type ""
set sources {}
set read 0
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type:\s*(.*\S)\s*$} $line -> type]} {
    set type [string map {" " _} $type]
    set sources {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
    set sources [regexp -all -inline {\S+} $text]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    incr read
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    # Only the markers against a supply net's shapes count here. Spacing between supply wires is
    # the layout rule check's (drc), as in sign-off's routing check. The rules between routed nets
    # are the router's own count (flow/route_markers.py): the checker run bare reports markers
    # between them that the router's count and sign-off's routing check do not have (290 on the
    # base's final database of run l03, none of them on a supply net).
    set supply 0
    set other 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL" \
          && [[$block findNet $name] getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        set other 1
      }
    }
    if {!$supply} {
      incr between_nets
      continue
    }
    if {!$other} {
      puts "$tag check_supply $type $layer $x0 $y0 $x1 $y1 $sources: between supply nets, left to the layout rule check"
      incr supplies
      continue
    }
    dict set markers [list $layer $x0 $y0 $x1 $y1 [lsort $sources]] $type
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|congestion information):} $line]} {
    error "$tag: cannot read '$line' in $report"
  }
}
close $channel
set listed [regexp -all -line {^violation type:} [exec cat $report]]
if {$listed != $read} {
  error "$tag: $listed markers listed in $report, $read of them read"
}
puts "$tag check_read $read markers, of which between supply nets $supplies, without a supply net $between_nets"
puts "$tag check_whole_die markers [dict size $markers]"

# The signal nets at the markers, and a keep-out at each
set nets [dict create]
set keepouts {}
dict for {marker type} $markers {
  lassign $marker layer x0 y0 x1 y1 sources
  set names {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names $name
      }
    }
  }
  puts [format "$tag check_marker %s %s %.3f %.3f %.3f %.3f %s: route again %s" $type $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    $sources [expr {[llength $names] ? $names : "none"}]]
  if {![llength $names]} {
    error "$tag: a marker without a signal net to route again: $type $layer $x0 $y0 $x1 $y1 $sources"
  }
  foreach name $names {
    dict set nets $name 1
  }
  lappend keepouts [list $layer $x0 $y0 $x1 $y1 $sources]
}
if {![dict size $markers]} {
  exit 0
}

foreach name [dict keys $nets] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set channel [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $channel [list $name]
}
close $channel
set channel [open $::env(RESULTS_DIR)/${stem}_keepout.txt w]
foreach keepout $keepouts {
  puts $channel $keepout
}
close $channel
puts "$tag nets_to_route_again [dict size $nets]: [lsort [dict keys $nets]]"
write_def $::env(RESULTS_DIR)/${stem}_edit.def
orfs_write_db $::env(RESULTS_DIR)/${stem}_edit.odb
write_sdc $::env(RESULTS_DIR)/${stem}_edit.sdc
