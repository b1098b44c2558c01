# Detailed routing of the nets that a change touched, with every other net held
#
# A scratch session on the DEF of a change: the metal-only ECO (eco/meco.tcl, stem 6_0_meco) or the
# hold repair after detailed routing (flow/hold_fix.tcl, stem 6_0_hold). The detailed router's first
# pass routes every net that it is given again, wires and all, so every net other than the touched
# ones is held here: its wires become the shapes of a special net, which the routers treat as fixed
# metal and do not route. The touched nets get guides and wires here, and their wires are written out for flow/route_splice.tcl, which copies them into the change's
# database. Nothing of this session's database is kept.
#
# A held wire can run over a pin that the change now uses, and the router then leaves a marker.
# With ROUTE_HELD_RELEASE set, the held nets at the markers are added to the list of released nets
# (STEM_release.txt), which the next session routes with the touched nets (flow/flow.mk, at most
# three sessions). With ROUTE_HELD_AVOID, the spare cells at the markers are written to that file
# instead, so that the metal-only ECO takes other spares in its next attempt and no other net is
# routed again.

set stem $::env(ROUTE_HELD_STEM)
set tag $::env(ROUTE_HELD_TAG)
set release [expr {[info exists ::env(ROUTE_HELD_RELEASE)] && $::env(ROUTE_HELD_RELEASE)}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/${stem}_edit.def
set block [ord::get_db_block]

set touched [dict create]
set channel [open $::env(RESULTS_DIR)/${stem}_nets.txt]
while {[gets $channel line] >= 0} {
  set name [lindex $line 0]
  if {[$block findNet $name] eq "NULL"} {
    error "$tag: no net $name in the DEF"
  }
  dict set touched $name 1
}
close $channel
set release_file $::env(RESULTS_DIR)/${stem}_release.txt
if {[file exists $release_file]} {
  set released 0
  set channel [open $release_file]
  while {[gets $channel line] >= 0} {
    incr released
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: no net $name in the DEF"
    }
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
  puts "$tag released_nets $released"
}

# A routed net held as a special net
# Each path segment becomes a rectangle of the layer's width, extended by half the width at a
# point without an extension of its own; each via becomes a via of the special wire, and each patch
# a rectangle. Only the shapes count here, since the net is not routed in this session. The router
# keeps its spacing from these shapes, but not the corner spacing of M2 and M3 from their convex
# corners, whether a via is held as a via or as the rectangles of its enclosures and cut (run m01);
# the rule check of flow/route_splice.tcl catches those, and the next session keeps out of them.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  set points [dict create]
  set shapes 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $opcode {
      0 {
        set layer [$decoder getLayer]
        set previous {}
      }
      1 {
        set layer [$decoder getLayer]
        set previous [dict get $points [$decoder getJunctionValue]]
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $previous]} {
          lassign $previous px py pext
          set half [expr {[$layer getWidth] / 2}]
          set e0 [expr {$pext < 0 ? $half : $pext}]
          set e1 [expr {$ext < 0 ? $half : $ext}]
          if {$px == $x && $py != $y} {
            if {$py < $y} {
              set box [list [expr {$x - $half}] [expr {$py - $e0}] [expr {$x + $half}] [expr {$y + $e1}]]
            } else {
              set box [list [expr {$x - $half}] [expr {$y - $e1}] [expr {$x + $half}] [expr {$py + $e0}]]
            }
          } elseif {$py == $y && $px != $x} {
            if {$px < $x} {
              set box [list [expr {$px - $e0}] [expr {$y - $half}] [expr {$x + $e1}] [expr {$y + $half}]]
            } else {
              set box [list [expr {$x - $e1}] [expr {$y - $half}] [expr {$px + $e0}] [expr {$y + $half}]]
            }
          } elseif {$px != $x || $py != $y} {
            error "$::tag: a diagonal segment in [$net getName]"
          } else {
            set box {}
          }
          if {[llength $box]} {
            odb::dbSBox_create $swire $layer {*}$box NONE
            incr shapes
          }
        }
        set previous [list $x $y $ext]
        dict set points $id $previous
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr shapes
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        set previous [list $x $y -1]
      }
      8 {
        lassign $previous x y
        set box {}
        for {set i 0} {$i < 4} {incr i} {
          lappend box [$wire getData [expr {$id + $i}]]
        }
        lassign $box dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
        incr shapes
      }
      9 - 10 - 11 {
      }
      default {
        error "$::tag: opcode $opcode in the wire of [$net getName] is not handled"
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

set held [dict create]
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_net $net]
  dict set held [$net getName] 1
}
puts "$tag held_nets [dict size $held] shapes $shapes"

# Keep-outs at the markers that the rule check of flow/route_splice.tcl found around the new wires
# of an earlier session: an obstruction on the marker's layer, grown by KEEPOUT_GROW on each side,
# which the routers keep their spacing from.
set keepout_file $::env(RESULTS_DIR)/${stem}_keepout.txt
set keepout_grow [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
if {[file exists $keepout_file]} {
  set count 0
  set channel [open $keepout_file]
  while {[gets $channel line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "$tag: no layer $layer in $keepout_file"
    }
    odb::dbObstruction_create $block $tech_layer [expr {$x0 - $keepout_grow}] [expr {$y0 - $keepout_grow}] \
      [expr {$x1 + $keepout_grow}] [expr {$y1 + $keepout_grow}]
    incr count
  }
  close $channel
  puts "$tag keepouts $count"
}

# Global and detailed routing of the touched nets
# The global router sees the held wires as blockages and routes only the nets that are not special,
# between MIN_ROUTING_LAYER and ROUTE_HELD_TOP, and the detailed router takes the same layers.
set top_layer [expr {[info exists ::env(ROUTE_HELD_TOP)] ? $::env(ROUTE_HELD_TOP) : $::env(MAX_ROUTING_LAYER)}]
set report $::env(REPORTS_DIR)/${stem}_drc.rpt

proc route_touched {report top_layer} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
  global_route -allow_congestion -verbose
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    incr markers [regexp {^violation type:} $line]
  }
  close $channel
  return $markers
}

# Held signal nets named at the markers
proc marker_nets {report held} {
  set names [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $held $name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $channel
  return [dict keys $names]
}

set markers [route_touched $report $top_layer]
if {$markers > 0 && $release} {
  set names [marker_nets $report $held]
  if {[llength $names]} {
    set channel [open $release_file a]
    foreach name $names {
      puts $channel [list $name]
    }
    close $channel
  }
  puts "$tag nets_to_release [llength $names]: [lsort $names]"
}
puts "$tag routing_markers $markers"

# Spares at the markers
# A spare whose pin the router cannot reach, since a held wire runs over it, is added to the list
# of spares that eco/meco.tcl avoids, and the change is made again with another spare.
if {$markers > 0 && [info exists ::env(ROUTE_HELD_AVOID)]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$dbu / 2}]
  set spares [dict create]
  foreach name [dict keys $touched] {
    if {[string match spare_*_tie_low $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
      }
    }
  }
  set avoid {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    set x0 [expr {round($x0 * $dbu) - $margin}]
    set y0 [expr {round($y0 * $dbu) - $margin}]
    set x1 [expr {round($x1 * $dbu) + $margin}]
    set y1 [expr {round($y1 * $dbu) + $margin}]
    dict for {name inst} $spares {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend avoid $name
      }
    }
  }
  close $channel
  set avoid [lsort -unique $avoid]
  puts "$tag spares_at_markers [llength $avoid] $avoid"
  if {[llength $avoid]} {
    set channel [open $::env(ROUTE_HELD_AVOID) a]
    puts $channel $avoid
    close $channel
  }
}

# The routed nets' wires, one opcode a line, for flow/route_splice.tcl
set channel [open $::env(RESULTS_DIR)/${stem}_wires.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "$tag: $name has no wire after detailed routing"
  }
  puts $channel [list net $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $opcode {
      0 { puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { puts $channel [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { puts $channel [list point $id {*}[$decoder getPoint]] }
      5 { puts $channel [list point_ext $id {*}[$decoder getPoint_ext]] }
      6 { puts $channel [list via [[$decoder getVia] getName]] }
      7 { puts $channel [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        set box {}
        for {set i 0} {$i < 4} {incr i} {
          lappend box [$wire getData [expr {$id + $i}]]
        }
        puts $channel [list rect {*}$box]
      }
      9 {
        set iterm [$decoder getITerm]
        puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { puts $channel [list bterm [[$decoder getBTerm] getName]] }
      11 { }
      default {
        error "$tag: opcode $opcode in the wire of $name is not handled"
      }
    }
  }
}
close $channel
