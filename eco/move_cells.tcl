# Bad input for the ECO checks: 3% of the logic cells moved by one site, one unused spare cell
# taken into use, and two response pins swapped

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

# One unused spare NAND2 gets a net on its output
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no unused spare NAND2"
}
$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block selftest_spare_output]
puts "took [$spare getName] into use"
write_db $::env(BAD_ODB)
