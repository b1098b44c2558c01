# A bad input for the rule check of flow/route_check.tcl
#
# Reads a routed database (ODB) and gives two routed signal nets each an extra M4 wire laid over a
# VDD shape on M4 (a short to the supply): one at the VDD shape nearest to the side of a check tile
# at x = 60 um from the die's west edge, and one near the middle of the die. Writes BAD_ODB. The
# check must report markers on those two nets and ask to route them again, and the repair must
# leave no marker (make route-check-selftest).

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set die [$block getDieArea]
set side [expr {[$die xMin] + 60 * $dbu}]

# VDD shapes on M4 (the landing pads of the via stacks from the M2 rails to the M5 straps)
set pads {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } elseif {[$sbox getTechLayer] eq $m4} {
      lappend pads [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
if {[llength $pads] == 0} {
  error "BAD: no VDD shape on M4"
}

# The pad nearest to the tile's side, and one near the middle of the die
proc nearest {pads x y} {
  set best {}
  set distance -1
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    set d [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$distance < 0 || $d < $distance} {
      set distance $d
      set best $pad
    }
  }
  return $best
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set chosen [list [nearest $pads $side $middle_y] [nearest $pads [expr {([$die xMin] + [$die xMax]) / 2}] $middle_y]]

# Near each pad, the routed signal net of two or three pins whose pins lie closest around it gets an
# extra M4 wire through the pad's centre, 1 um on each side of it, appended to its own wire
proc near_net {block pad dbu} {
  lassign $pad x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set best "NULL"
  set best_size -1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 3 || [llength [$net getBTerms]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      lappend xs $ix
      lappend ys $iy
    }
    set bx0 [tcl::mathfunc::min {*}$xs]
    set bx1 [tcl::mathfunc::max {*}$xs]
    set by0 [tcl::mathfunc::min {*}$ys]
    set by1 [tcl::mathfunc::max {*}$ys]
    if {$x < $bx0 - 2 * $dbu || $x > $bx1 + 2 * $dbu || $y < $by0 - 2 * $dbu || $y > $by1 + 2 * $dbu} {
      continue
    }
    set size [expr {$bx1 - $bx0 + $by1 - $by0}]
    if {$best_size < 0 || $size < $best_size} {
      set best $net
      set best_size $size
    }
  }
  return $best
}

set m4_half [expr {[$m4 getWidth] / 2}]
foreach pad $chosen {
  set net [near_net $block $pad $dbu]
  if {$net eq "NULL"} {
    error "BAD: no routed signal net around the VDD shape $pad"
  }
  lassign $pad x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set extra [odb::dbNet_create $block route_check_bad_extra]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $extra]
  $encoder newPath $m4 ROUTED
  $encoder addPoint [expr {$x0 - $dbu}] $y
  $encoder addPoint [expr {$x1 + $dbu}] $y
  $encoder end
  [$net getWire] append [$extra getWire]
  odb::dbNet_destroy $extra
  puts [format "BAD net %s: an M4 wire over the VDD shape at %.3f %.3f um" [$net getName] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
}
write_db $::env(BAD_ODB)
