# Revision dmm_meco, first session: the held overrun flag, made of the base's spare cells
#
# Run through the flow's 'run' target on the base revision's final database (MECO_BASE). The
# specification's change plan (Held overrun flag in revision dmm_meco) gives the new next state
#
#   stat_overrun <= ~reset & (overrun_s3 | (stat_overrun & ~config_valid_s0))
#
# from spare cells and the NOR2 that drives the register's D today, which keeps its reset input and
# its output and takes the new term in place of ~overrun_s3 (QN of overrun_s3). Two mappings give
# the term (see "The mapping" below):
#
#   oa21   spare OA21x2  A1 ~stat_overrun (the flag's QN), A2 config_valid_s0 (the inverter on its
#                        QN) through spare BUFx2 repeaters, B ~overrun_s3
#                        Y = (~stat_overrun | config_valid_s0) & ~overrun_s3
#   aoi21  spare INVx1 on ~overrun_s3, spare BUFx2 repeaters from ~config_valid_s0 (its QN), spare
#                        AOI21x1 A1 stat_overrun (the inverter on the flag's QN), A2 the buffered
#                        ~config_valid_s0, B overrun_s3
#                        Y = ~(stat_overrun & ~config_valid_s0 | overrun_s3)
#
# Every cell and net of the base is found by query: the registers by name, the NOR2 as the driver of
# the flag's D, each inverter as the one inverter on its register's QN. The gate (and the INVx1) come
# from the free spares of the group nearest the flag register, the first BUFx2 from the group
# nearest the config_valid_s0 net that it taps and the others along the way to the gate. No cell is
# added, removed, moved or resized, and fill and taps stay.
#
# The touched nets lose their wires: the tapped nets, the tie nets of the groups whose spares are
# taken, and the new nets. The detailed router,
# run on a routed database, routes every net again in its first pass and so would move the
# neighbours' wires and the upper layers, so the touched nets are routed in a session of their own
# (flow/route_held.tcl, on M2 to M4) in which every other net is held as a special net, and their
# wires are then copied into this session's database (flow/route_splice.tcl). A spare whose pin the
# router cannot reach is avoided in the next attempt (eco/meco.mk). This session writes the changed
# database without the touched nets' wires (6_0_meco_edit.odb), its DEF and the list of touched
# nets.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc meco_error {message} {
  error "MECO: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    meco_error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    meco_error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The base's cells and nets
set flag [find_inst {u_hit_check.stat_overrun$_DFF_P_}]
set overrun_s3 [find_inst {u_hit_check.overrun_s3$_DFF_P_}]
set config_valid [find_inst {u_step_port.config_valid_s0$_DFF_P_}]

set flag_d [pin_net $flag D]
set nor ""
foreach iterm [$flag_d getITerms] {
  if {[$iterm isOutputSignal]} {
    set nor [$iterm getInst]
  }
}
if {$nor eq "" || ![string match NOR2* [[$nor getMaster] getName]]} {
  meco_error "the flag's D net [$flag_d getName] has no NOR2 driver"
}
set overrun_n [pin_net $overrun_s3 QN]
set nor_pin ""
foreach pin {A B} {
  if {[[$nor findITerm $pin] getNet] eq $overrun_n} {
    set nor_pin [$nor findITerm $pin]
  }
}
if {$nor_pin eq ""} {
  meco_error "no input of [$nor getName] is on ~overrun_s3 ([$overrun_n getName])"
}
# The one inverter on a register's QN, and its output net
proc qn_inverter {register} {
  set net [pin_net $register QN]
  set inverters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      lappend inverters [$iterm getInst]
    }
  }
  if {[llength $inverters] != 1} {
    meco_error "the QN net [$net getName] of [$register getName] has [llength $inverters] inverters, not one"
  }
  return [lindex $inverters 0]
}
set config_n [pin_net $config_valid QN]
set config_inverter [qn_inverter $config_valid]
set config_true [pin_net $config_inverter Y]
set flag_n [pin_net $flag QN]
set flag_inverter [qn_inverter $flag]
set flag_true [pin_net $flag_inverter Y]
puts "MECO base: flag [$flag getName] D [$flag_d getName] from [$nor getName]/[[$nor_pin getMTerm] getName]\
  on ~overrun_s3 [$overrun_n getName]; ~stat_overrun [$flag_n getName], stat_overrun [$flag_true getName]\
  from [$flag_inverter getName]; ~config_valid_s0 [$config_n getName], config_valid_s0 [$config_true getName]\
  from [$config_inverter getName]"

# Layers of a net's wires in the base
proc wire_layers {net} {
  set names [dict create]
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      dict set names [[$decoder getLayer] getName] 1
    }
  }
  return [lsort [dict keys $names]]
}

# The mapping
# Two mappings give the same next state. The first needs one spare OA21 and one BUFx2:
#   OA21 Y = (~stat_overrun | config_valid_s0) & ~overrun_s3, the NOR2's new input
# The second is the specification's first plan, one spare INVx1, AOI21x1 and BUFx2:
#   AOI21 Y = ~(stat_overrun & ~config_valid_s0 | overrun_s3)
# Each tapped net is routed again whole, so a tapped net whose base wires climb above M4 would take
# its upper vias and wires with it. The first mapping whose tapped nets all lie on M1 to M4 is
# taken; if neither's do, the first is taken and the log names the upper layers that change.
set mappings [list \
  oa21 [list $flag_n $config_true $overrun_n] \
  aoi21 [list $overrun_n $config_n $flag_true]]
set mapping ""
foreach {name taps} $mappings {
  set upper {}
  foreach net $taps {
    foreach layer [wire_layers $net] {
      if {$layer ni {M1 M2 M3 M4}} {
        lappend upper "[$net getName]:$layer"
      }
    }
  }
  puts "MECO mapping $name taps [lmap net $taps {$net getName}] upper_layers [expr {[llength $upper] ? $upper : "none"}]"
  if {$mapping eq "" && ![llength $upper]} {
    set mapping $name
  }
}
if {$mapping eq ""} {
  set mapping oa21
  puts "MECO mapping oa21 taken with tapped nets above M4"
}
puts "MECO mapping_taken $mapping"

# Free spares by group
# A spare is free if every input is on its group's tie net and no output has a net.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set tie [$block findNet spare_${group}_tie_low]
  if {$tie eq "NULL"} {
    meco_error "no tie net for [$inst getName]"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie && [[$iterm getMTerm] getSigType] eq "SIGNAL" \
        && ![string match SDFH* [[$inst getMaster] getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend groups $group [list $kind $inst]
  }
}
puts "MECO spare groups [dict size $groups]"

# Spares that an earlier attempt could not reach (eco/meco_route.tcl)
set avoided {}
set avoid_file $::env(RESULTS_DIR)/meco_avoid.txt
if {[file exists $avoid_file]} {
  set channel [open $avoid_file]
  set avoided [read $channel]
  close $channel
  puts "MECO avoided spares: $avoided"
}

# The free spare of a kind in the group nearest a point, as x and y distance from the group's
# centre (the mean of its cells' centres), skipping the spares named in 'skip'
proc nearest_spare {groups kind point label skip} {
  lassign $point rx ry
  set best ""
  dict for {group spares} $groups {
    set sx 0
    set sy 0
    foreach spare $spares {
      lassign [center [lindex $spare 1]] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $spares]
    set distance [expr {abs($sx / $count - $rx) + abs($sy / $count - $ry)}]
    foreach spare $spares {
      if {[lindex $spare 0] eq $kind && [[lindex $spare 1] getName] ni $skip
          && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $group [lindex $spare 1]]
        break
      }
    }
  }
  if {$best eq ""} {
    meco_error "no free spare $kind"
  }
  lassign $best distance group inst
  puts "MECO spare [$inst getName] ([[$inst getMaster] getName]) from group $group,\
    [microns $distance] um from $label"
  return $inst
}

# Repeaters on the config_valid_s0 wire
# The wire from the tap to the gate runs on M2 to M4. On the r08 trial one BUFx2 beside the tap
# left 393 ps of slew at the gate's input after 147 um (limit 320 ps), so a BUFx2 goes at least
# every MECO_REPEATER_UM of distance along x and y: the first in the group nearest the tap, each
# next in the group nearest its even share of the way to the gate.
set repeater_um [expr {[info exists ::env(MECO_REPEATER_UM)] ? $::env(MECO_REPEATER_UM) : 80}]
proc repeaters {groups from to label skip} {
  lassign $from x0 y0
  lassign $to x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($distance) / ($::repeater_um * [[ord::get_db_block] getDbUnitsPerMicron]))))}]
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set point [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    set buf [nearest_spare $groups buf $point "$label, repeater [expr {$i + 1}] of $count" [concat $skip [lmap b $chain {$b getName}]]]
    lappend chain $buf
  }
  return $chain
}

if {$mapping eq "oa21"} {
  set gate [nearest_spare $groups oa21 [center $flag] [$flag getName] $avoided]
  set bufs [repeaters $groups [center $config_inverter] [center $gate] [$config_inverter getName] $avoided]
  set used [concat [list $gate] $bufs]
} else {
  set inv [nearest_spare $groups inv [center $flag] [$flag getName] $avoided]
  set gate [nearest_spare $groups aoi21 [center $flag] [$flag getName] $avoided]
  set bufs [repeaters $groups [center $config_valid] [center $gate] [$config_valid getName] $avoided]
  set used [concat [list $inv $gate] $bufs]
}

# The change
# The spares and the tie nets of the groups taken lose dont_touch for the change, and get it back
# afterwards, so that the I/O ECO's repair leaves the change as it is.
set touched [dict create]
set released {}
foreach inst $used {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set tie [$block findNet spare_${group}_tie_low]
  dict set touched [$tie getName] $tie
  foreach object [list $inst $tie] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
}
foreach object [list $nor $flag_d $overrun_n $config_n $config_true $flag_n $flag_true] {
  if {[$object isDoNotTouch]} {
    meco_error "[$object getName] is dont_touch in the base"
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    meco_error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "MECO connect [$inst getName]/$pin to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    meco_error "cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

# The repeater chain from a tapped net to the gate's A2; returns the nets that it creates
proc chain {bufs tap name gate} {
  set nets {}
  set input $tap
  foreach buf $bufs {
    set index [llength $nets]
    set output [new_net [expr {$index == [llength $bufs] - 1 ? $name : "${name}_$index"}]]
    reconnect $buf A $input
    reconnect $buf Y $output
    lappend nets $output
    set input $output
  }
  reconnect $gate A2 $input
  return $nets
}

set next_n [new_net meco_stat_overrun_next_n]
if {$mapping eq "oa21"} {
  set taps [list $flag_n $config_true $overrun_n]
  set created [concat [chain $bufs $config_true meco_config_valid_s0 $gate] [list $next_n]]
  reconnect $gate A1 $flag_n
  reconnect $gate B $overrun_n
  reconnect $gate Y $next_n
} else {
  set overrun [new_net meco_overrun_s3]
  set taps [list $overrun_n $config_n $flag_true]
  set created [concat [list $overrun] [chain $bufs $config_n meco_config_valid_s0_n $gate] [list $next_n]]
  reconnect $inv A $overrun_n
  reconnect $inv Y $overrun
  reconnect $gate A1 $flag_true
  reconnect $gate B $overrun
  reconnect $gate Y $next_n
}
reconnect $nor [[$nor_pin getMTerm] getName] $next_n
foreach net [concat $taps $created] {
  dict set touched [$net getName] $net
}
foreach object $released {
  $object setDoNotTouch 1
}

# The touched nets lose their wires
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "MECO nets_rerouted [dict size $touched]: [lsort [dict keys $touched]]"

# Results for the routing session
set channel [open $::env(RESULTS_DIR)/6_0_meco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel [list $name]
}
close $channel
write_def $::env(RESULTS_DIR)/6_0_meco_edit.def
orfs_write_db $::env(RESULTS_DIR)/6_0_meco_edit.odb
