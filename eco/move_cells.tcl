# Bad input for the ECO count: 3% of the logic cells moved by one site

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
write_db $::env(BAD_ODB)
