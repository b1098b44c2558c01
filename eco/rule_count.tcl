# Count of the detailed router's rule markers over the whole die of a routed database
#
# A measurement, not a pass or fail check: it runs the router's own rule engine (drt::check_drc)
# in strips 40 um wide and prints the markers of each strip and their types, once on the
# database's global-route grid and once on each grid shifted by RULE_GRID_SHIFTS (dbu, default 285
# and 1710). Run alone, the engine checks the die in tiles that follow that grid, and it reports
# shapes of one net against that net's own metal along the tiles' lines: on r09's base such
# markers moved with the grid and none was found on all three grids (run e11). A marker that is
# found on every grid is counted as stable. eco/rule_classes.py sorts the markers of one grid.
#
#   PROBE_DB=path/to/6_final.odb openroad -threads 2 -no_splash -exit eco/rule_count.tcl
#   openroad -python -no_init -exit eco/rule_classes.py path/to/6_final.odb grid_0
#
# The reports go to grid_S/full_X.rpt in the working folder, S the shift in dbu and X the strip's
# left edge in um.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "RULES: $::env(PROBE_DB) has no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set shifts [concat 0 [expr {[info exists ::env(RULE_GRID_SHIFTS)] ? $::env(RULE_GRID_SHIFTS) : {285 1710}}]]

set found [dict create]
foreach shift $shifts {
  $grid resetGrid
  $grid addGridPatternX [expr {[lindex $grid_x 0] + $shift}] [expr {[llength $grid_x] - ($shift ? 1 : 0)}] $step_x
  $grid addGridPatternY [expr {[lindex $grid_y 0] + $shift}] [expr {[llength $grid_y] - ($shift ? 1 : 0)}] $step_y
  file mkdir grid_$shift
  set total 0
  set types [dict create]
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {40 * $dbu}]} {
    set box [list $x [$die yMin] [expr {min($x + 40 * $dbu, [$die xMax])}] [$die yMax]]
    set rpt grid_$shift/full_[expr {$x / $dbu}].rpt
    drt::check_drc -box $box -output_file $rpt -marker_name full_${shift}_$x
    set n 0
    set type ""
    set sources ""
    set ch [open $rpt]
    while {[gets $ch line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        incr n
        dict incr types $type
      } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      } elseif {[regexp {bbox = (.*)$} $line -> where]} {
        dict lappend found [list $type [lsort [string trim $sources]] $where] $shift
      }
    }
    close $ch
    puts "FULL grid $shift strip [expr {$x / $dbu}] markers $n"
    incr total $n
  }
  puts "FULL grid $shift total $total types $types"
}

# Markers found on every grid
set stable 0
set types [dict create]
dict for {marker seen} $found {
  if {[llength [lsort -unique $seen]] == [llength $shifts]} {
    incr stable
    dict incr types [lindex $marker 0]
    puts "FULL stable [lindex $marker 0] [lindex $marker 2] [lindex $marker 1]"
  }
}
puts "FULL stable $stable on [llength $shifts] grids types $types"
