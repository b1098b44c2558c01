# Bad input for the ECO checks: 3% of the logic cells moved by one site, and two response pins
# swapped

read_db $::env(ODB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend cells $inst
      break
    }
  }
}
set count [expr {int(0.03 * [llength $cells])}]
foreach inst [lrange $cells 0 [expr {$count - 1}]] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
}
puts "moved $count of [llength $cells] logic cells"

set shapes {}
foreach name {resp0_data[0] resp0_data[1]} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
foreach bterm [list [lindex $shapes 0 0] [lindex $shapes 1 0]] shape [lreverse $shapes] {
  lassign $shape - layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
puts "swapped resp0_data\[0\] and resp0_data\[1\]"
write_db $::env(BAD_ODB)
