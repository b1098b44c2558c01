# Spare cell groups for metal-only changes, placed after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Inputs are tied low. The flops' SI and QN are left to the scan stitch, which takes them into
# the chains by location like every other SDFH.
set group_cells {
  INVx1_ASAP7_75t_L   inv    3
  BUFx2_ASAP7_75t_L   buf    2
  NAND2x1_ASAP7_75t_L nand2  2
  NOR2x1_ASAP7_75t_L  nor2   2
  AOI21x1_ASAP7_75t_L aoi21  1
  OAI21x1_ASAP7_75t_L oai21  1
  AO21x1_ASAP7_75t_L  ao21   1
  OA21x2_ASAP7_75t_L  oa21   1
  AO22x1_ASAP7_75t_L  ao22   1
  XOR2x2_ASAP7_75t_L  xor2   1
  SDFHx1_ASAP7_75t_L  sdfh   2
}
set tie_cell TIELOx1_ASAP7_75t_L
set group_rows 4

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "spares: no cell $name"
  }
  return $cell
}

# Rows of the group, cells side by side with two free sites between them, so that the detailed
# placer's padding of one site on each side is already met
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $site_width}]
for {set row 0} {$row < $group_rows} {incr row} {
  set row_cells($row) {}
  set row_width($row) $gap
}
set cells {}
foreach {name kind count} $group_cells {
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list $name ${kind}_$i [[master $name] getWidth]]
  }
}
lappend cells [list $tie_cell tie [[master $tie_cell] getWidth]]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set row 0
  for {set r 1} {$r < $group_rows} {incr r} {
    if {$row_width($r) < $row_width($row)} {
      set row $r
    }
  }
  lappend row_cells($row) [concat $cell $row_width($row)]
  incr row_width($row) [expr {[lindex $cell 2] + $gap}]
}
set group_width 0
for {set row 0} {$row < $group_rows} {incr row} {
  set group_width [expr {max($group_width, $row_width($row))}]
}
set group_height [expr {$group_rows * $row_height}]

# Row space by height, without macros, blockages and fixed cells
# The floorplan has cut the rows back by the macro halos. Soft blockages keep the pin channels open
# for the macro pins, and the partial blockage along the south edge holds room for the ECO's
# port buffers, so neither takes a group.
set segments {}
set fixed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A group's box is free where rows run under all of it and nothing fixed or blocked overlaps it
proc free {box row_height segments fixed obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 0
    }
  }
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $segments $y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $segments $y] {
      if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $fixed $y]} {
      foreach cell [dict get $fixed $y] {
        if {$x0 < [lindex $cell 1] && $x1 > [lindex $cell 0]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Offsets from a grid point, nearest first, within half a pitch each way
# A group that finds no room inside its own grid cell is dropped, since a group moved farther
# would only stand beside a neighbour, as at a grid point over a bank.
# A level with more cells may set a closer column pitch (DMM_SPARE_COLUMN_UM), so that its spares
# keep 1 to 2% of its cells and every cell its reach.
set column_um [expr {[info exists ::env(DMM_SPARE_COLUMN_UM)] ? $::env(DMM_SPARE_COLUMN_UM) : 40.0}]
set row_pitch [expr {round(22.0 * $dbu)}]
set column_pitch [expr {round($column_um * $dbu)}]
set first_row [expr {round(5.0 * $dbu)}]
set first_column [expr {round($column_um / 2 * $dbu)}]
set step_x [expr {4 * $site_width}]
set offsets {}
for {set dx [expr {-($column_pitch / 2 / $step_x) * $step_x}]} {$dx <= $column_pitch / 2} {incr dx $step_x} {
  for {set dy [expr {-($row_pitch / 2 / $row_height) * $row_height}]} {$dy <= $row_pitch / 2} {incr dy $row_height} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# Supplies
# global_connect skips dont_touch instances, so every spare is connected to the supply nets here.
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set power_net $net }
    GROUND { set ground_net $net }
  }
}

# Nets
# The spare flops take the clock port's net, as the ungated flops do before the clock tree, and
# the scan enable of the nearest scan flop, whose net may already be a branch of a buffer tree.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: the clock port drives nothing"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [[$inst findITerm SE] getNet]]
  }
}

# Groups on the staggered grid
# Every other row is shifted by half a column pitch. Grid points up to half a pitch outside the
# core are kept too, so that a group stands near each edge.
set groups 0
set dropped 0
set row_index 0
for {set gy [expr {[$core yMin] + $first_row}]} {$gy < [$core yMax] + $row_pitch / 2} {incr gy $row_pitch} {
  set shift [expr {($first_column + ($row_index % 2) * $column_pitch / 2) % $column_pitch}]
  for {set gx [expr {[$core xMin] + $shift - $column_pitch}]} {$gx < [$core xMax] + $column_pitch / 2} {incr gx $column_pitch} {
    if {$gx <= [$core xMin] - $column_pitch / 2} {
      continue
    }
    set place ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x0 [expr {$gx + $dx - $group_width / 2 - [$core xMin]}]
      set y0 [expr {$gy + $dy - $group_height / 2 - [$core yMin]}]
      set x0 [expr {[$core xMin] + int(round(double($x0) / $site_width)) * $site_width}]
      set y0 [expr {[$core yMin] + int(round(double($y0) / $row_height)) * $row_height}]
      set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
      if {[free $box $row_height $segments $fixed $obstacles]} {
        set place [list $x0 $y0]
        break
      }
    }
    if {$place eq ""} {
      puts [format "SPARES dropped grid point %.2f %.2f: no free row space within its grid cell" \
        [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
      incr dropped
      continue
    }
    lassign $place x0 y0

    set prefix spare_$groups
    set x [expr {$x0 + $group_width / 2}]
    set y [expr {$y0 + $group_height / 2}]
    set nearest ""
    foreach flop $scan_flops {
      lassign $flop fx fy net
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
    set scan_net [lindex $nearest 1]
    set tie [odb::dbInst_create $block [master $tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    for {set row 0} {$row < $group_rows} {incr row} {
      set row_y [expr {$y0 + $row * $row_height}]
      set orient [lindex [lindex [dict get $segments $row_y] 0] 2]
      foreach cell $row_cells($row) {
        lassign $cell name kind width offset_x
        if {$kind eq "tie"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block [master $name] ${prefix}_$kind]
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          switch [[$iterm getMTerm] getSigType] {
            POWER {
              $iterm connect $power_net
              $iterm setSpecial
            }
            GROUND {
              $iterm connect $ground_net
              $iterm setSpecial
            }
            default {
              if {[$iterm isOutputSignal] || $pin eq "SI"} {
                continue
              }
              switch $pin {
                CLK { $iterm connect $clock_net }
                SE { $iterm connect $scan_net }
                default { $iterm connect $tie_net }
              }
            }
          }
        }
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $offset_x}] $row_y
        $inst setPlacementStatus PLACED
      }
    }
    puts [format "SPARES group %s at %.2f %.2f, grid point %.2f %.2f" $prefix \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
    incr groups
  }
  incr row_index
}

# Out of reach of repair and buffering
# The flops stay touchable, since the scan stitch connects their SI and QN and the clock tree
# moves their clock pins onto its leaf buffers, and odb refuses both on a dont_touch instance.
# They are SDF cells, which the flow bars from sizing.
set masters {}
set spares 0
set area 0
set total 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$inst isBlock] || [string match TAPCELL* [$cell getName]]} {
    continue
  }
  incr total
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  dict incr masters [$cell getName]
  set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
  if {![string match SDFH* [$cell getName]]} {
    $inst setDoNotTouch 1
  }
  if {[string match TIE* [$cell getName]]} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  } else {
    incr spares
  }
}

foreach name [lsort [dict keys $masters]] {
  puts [format "SPARES %-22s %4d" $name [dict get $masters $name]]
}
puts [format "SPARES %d groups, %d dropped, %d spare cells and %d ties, %.1f um2, %.2f%% of %d standard cells" \
  $groups $dropped $spares [dict get $masters $tie_cell] [expr {$area / double($dbu * $dbu)}] \
  [expr {100.0 * ($spares + [dict get $masters $tie_cell]) / $total}] $total]
