# Count of the detailed router's rule markers over the whole die of a routed database
#
# A measurement, not a pass or fail check: it runs the router's own rule engine (drt::check_drc)
# in strips 40 um wide and prints the markers of each strip and their types. It served to compare
# the final database of the I/O ECO in the first release run of 1.2, whose router had reported
# 3,049 markers in its last attempt, with the base's, whose router had reported none.
#
#   PROBE_DB=path/to/6_final.odb openroad -threads 2 -no_splash -exit eco/rule_count.tcl
#
# The reports go to full_X.rpt in the working folder, X the strip's left edge in um.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set total 0
set types [dict create]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {40 * $dbu}]} {
  set box [list $x [$die yMin] [expr {min($x + 40 * $dbu, [$die xMax])}] [$die yMax]]
  set rpt full_[expr {$x / $dbu}].rpt
  drt::check_drc -box $box -output_file $rpt -marker_name full_$x
  set n 0
  set ch [open $rpt]
  while {[gets $ch line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> t]} {
      incr n
      dict incr types $t
    }
  }
  close $ch
  puts "FULL strip [expr {$x / $dbu}] markers $n"
  incr total $n
}
puts "FULL total $total types $types"
