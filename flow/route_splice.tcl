# The wires of flow/route_held.tcl copied into the database of a change
#
# Reads the change's database (ROUTE_HELD_STEM_edit.odb), in which the touched nets have no wires,
# and the wires that flow/route_held.tcl routed, and encodes each wire again opcode by opcode. A
# held net that the routing session released and routed again loses its old wire first. Every
# other net keeps the wires that it had. The database is then checked around the new wires (below).
# The result is written as ROUTE_SPLICE_OUT.odb with the SDC named by ROUTE_SPLICE_SDC, markers or
# not; the stage's make rule decides whether it stands.

set stem $::env(ROUTE_HELD_STEM)
set tag $::env(ROUTE_HELD_TAG)
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/${stem}_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc finish_wire {} {
  if {$::encoder ne ""} {
    $::encoder end
    set ::encoder ""
  }
}

set encoder ""
set nets {}
set released 0
set ids [dict create]
set channel [open $::env(RESULTS_DIR)/${stem}_wires.txt]
while {[gets $channel line] >= 0} {
  set args [lassign $line kind]
  switch $kind {
    net {
      finish_wire
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        error "$tag: no net [lindex $args 0] in the changed database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
      lappend nets $net
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      set ids [dict create]
    }
    path {
      lassign $args layer type
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "$tag: no layer $layer"
      }
      $encoder newPath $tech_layer $type
    }
    junction {
      lassign $args value type
      $encoder newPath [dict get $ids $value] $type
    }
    point {
      lassign $args id x y
      dict set ids $id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $args id x y ext
      dict set ids $id [$encoder addPoint $x $y $ext]
    }
    via {
      set via [$block findVia [lindex $args 0]]
      if {$via eq "NULL"} {
        error "$tag: the routing session made a via [lindex $args 0] that the database does not have"
      }
      $encoder addVia $via
    }
    tech_via {
      set via [$tech findVia [lindex $args 0]]
      if {$via eq "NULL"} {
        error "$tag: no via [lindex $args 0]"
      }
      $encoder addTechVia $via
    }
    rect {
      $encoder addRect {*}$args
    }
    iterm {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$iterm eq "NULL"} {
        error "$tag: no pin $inst_name/$pin"
      }
      $encoder addITerm $iterm
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $args 0]]
    }
    default {
      error "$tag: cannot read '$line'"
    }
  }
}
finish_wire
close $channel
puts "$tag wires_copied [llength $nets] of which released [expr {$released}]"

# Layers, vias and length of the routed nets' wires
proc wire_layers {net} {
  set names [dict create]
  set length 0
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        dict set names [[$decoder getLayer] getName] 1
        set previous {}
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set names [[$decoder getTechVia] getName] 1
      } \
      $odb::dbWireDecoder_VIA {
        dict set names [[$decoder getVia] getName] 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
  }
  return [list [lsort [dict keys $names]] $length]
}
set all_layers [dict create]
foreach net $nets {
  lassign [wire_layers $net] layers length
  foreach layer $layers {
    dict set all_layers $layer 1
  }
  puts [format "$::tag wire %s %.1f um on %s" [$net getName] [expr {$length / double([$block getDbUnitsPerMicron])}] $layers]
}
puts "$tag layers_of_the_change [lsort [dict keys $all_layers]]"

if {![design_is_routed]} {
  error "$tag: the design has unrouted nets"
}

# Design rules around the new wires
# The detailed router of flow/route_held.tcl checks the new wires against the held metal, but not
# every rule against a special net's shapes: on the r08 trial it left corner spacing on M3 between
# a new wire and a held via's convex corner, which the same rule check on this database finds.
# The block is checked in tiles of ROUTE_CHECK_TILE um that hold a point of a new wire, and every
# marker that names a routed net is taken up in the next routing session (below).
set dbu [$block getDbUnitsPerMicron]
set tile [expr {int([expr {[info exists ::env(ROUTE_CHECK_TILE)] ? $::env(ROUTE_CHECK_TILE) : 60}] * $dbu)}]
set routed [dict create]
foreach net $nets {
  dict set routed [$net getName] 1
}
set tiles [dict create]
foreach net $nets {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set from [expr {[llength $previous] ? $previous : $point}]
      lassign $from x0 y0
      lassign $point x1 y1
      set steps [expr {max(1, (abs($x1 - $x0) + abs($y1 - $y0)) / ($tile / 2))}]
      for {set i 0} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $steps}]
        dict set tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] 1
      }
      set previous $point
    }
  }
}
set die [$block getDieArea]
set keepouts {}
set checked 0
set markers 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key tx ty
  set box [list [expr {max([$die xMin], $tx * $tile - $dbu)}] [expr {max([$die yMin], $ty * $tile - $dbu)}] \
    [expr {min([$die xMax], ($tx + 1) * $tile + $dbu)}] [expr {min([$die yMax], ($ty + 1) * $tile + $dbu)}]]
  set report $::env(REPORTS_DIR)/${stem}_check.rpt
  drt::check_drc -box $box -output_file $report -marker_name ${stem}_check_$checked
  incr checked
  set channel [open $report]
  set sources {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [regexp -all -inline {\S+} $text]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set ours 0
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name]} {
          set ours 1
        }
      }
      if {$ours} {
        incr markers
        lappend keepouts [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $sources]
      }
    }
  }
  close $channel
}
set keepouts [lsort -unique $keepouts]
puts "$tag drc_tiles $checked markers_on_routed_nets [llength $keepouts]"

# What the next session does at each marker
# With ROUTE_HELD_RELEASE set, the held net at a marker is released, so that the next session
# routes it with the touched nets and the router checks every rule between them; with
# ROUTE_HELD_RELEASE_BELOW set, only a held net whose wires lie on the layers up to ROUTE_HELD_TOP.
# A marker without such a net becomes a keep-out on its layer. On r09's base the metal-only change
# did not converge with its M1 to M4 neighbours released, since each released net's new route met
# other held corners, so it takes keep-outs alone (run m02).
set release_any [expr {[info exists ::env(ROUTE_HELD_RELEASE)] && $::env(ROUTE_HELD_RELEASE)}]
set release_below [expr {[info exists ::env(ROUTE_HELD_RELEASE_BELOW)] && $::env(ROUTE_HELD_RELEASE_BELOW)}]
set top [expr {[info exists ::env(ROUTE_HELD_TOP)] ? $::env(ROUTE_HELD_TOP) : $::env(MAX_ROUTING_LAYER)}]
set allowed {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend allowed [$layer getName]
    if {[$layer getName] eq $top} {
      break
    }
  }
}
set release [dict create]
set kept {}
foreach keepout $keepouts {
  set names {}
  foreach source [lindex $keepout 5] {
    if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $routed $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      set outside 0
      foreach layer [lindex [wire_layers $net] 0] {
        if {[regexp {^M[0-9]+$} $layer] && $layer ni $allowed} {
          set outside 1
        }
      }
      if {$release_any || ($release_below && !$outside)} {
        lappend names $name
      }
    }
  }
  if {[llength $names]} {
    foreach name $names {
      dict set release $name 1
    }
    puts "$tag drc_marker $keepout: release [lsort -unique $names]"
  } else {
    lappend kept $keepout
    puts "$tag drc_marker $keepout: keep-out"
  }
}
if {[dict size $release]} {
  set channel [open $::env(RESULTS_DIR)/${stem}_release.txt a]
  foreach name [dict keys $release] {
    puts $channel [list $name]
  }
  close $channel
}
if {[llength $kept]} {
  set channel [open $::env(RESULTS_DIR)/${stem}_keepout.txt a]
  foreach keepout $kept {
    puts $channel $keepout
  }
  close $channel
}
puts "$tag drc_next release [dict size $release] keepouts [llength $kept]"
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_SPLICE_OUT).odb
file copy -force $::env(ROUTE_SPLICE_SDC) $::env(RESULTS_DIR)/$::env(ROUTE_SPLICE_OUT).sdc
