# Clock tree of the strip: trunk, spine, region trees and leaves
#
# Run through the flow's 'run' target on the placed database, in place of the stock tree builder.
# The strip is 5:1, so the tree is balanced along its length only. A trunk in the cell band takes
# the clock from the west port to the middle, and a binary spine of three levels splits it into
# eight regions of equal width. In each region a tree of short nets reaches the leaves, where a
# leaf is a clock gate beside its flops or a buffer for up to 12 ungated flops. Sizing then
# balances the arrivals, and the macro clock pins are balanced to the flops' median.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set regions 8
set region_width [expr {($core_x1 - $core_x0) / double($regions)}]

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "clock tree: no cell $name"
  }
  return $cell
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer centred at x y, driving a new clock net
proc add_buffer {name cell x y} {
  set block [ord::get_db_block]
  set cell [master $cell]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Groups of at most size items {object x y} within span, by halving at the median of the longer side
proc bisect {items size span} {
  if {![llength $items]} {
    return {}
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $size && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc region_of {x} {
  global core_x0 region_width regions
  return [expr {min($regions - 1, max(0, int(($x - $core_x0) / $region_width)))}]
}

# Sinks of the port's net
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set flops {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* $cell]} {
    lappend gates $inst
  } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
    lassign [center [$inst getBBox]] x y
    lappend flops [list $iterm $x $y]
  } else {
    error "clock tree: unexpected sink [$inst getName] ($cell) on the clock port's net"
  }
}
puts "Clock tree: [llength $flops] ungated flops, [llength $gates] clock gates, [llength $macro_pins] macro clock pins"

# Clock gates beside their flops
# A gate's flops are grouped like the ungated ones, and every group beyond the first gets a clone
# of the gate, with the same enable and test enable. The 16 address map entries each had 23 flops
# over 115 um, which put their last flop 90 ps behind the gate. ICGx1 drove 11 flops at 70 ps of
# slew at TT in r05.
set leaf_span [expr {15 * $dbu}]
set leaf_drivers {}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [center [[$iterm getInst] getBBox]]]
    }
  }
  set index 0
  foreach group [bisect $sinks 12 $leaf_span] {
    set cell [master [expr {[llength $group] <= 8 ? "ICGx2_ASAP7_75t_L" : "ICGx3_ASAP7_75t_L"}]]
    if {$index == 0} {
      set leaf $gate
      $leaf swapMaster $cell
    } else {
      set leaf [odb::dbInst_create $block $cell "[$gate getName]_$index"]
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {CLK GCLK} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$leaf findITerm $name] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$leaf findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    lassign [centroid $group] x y
    $leaf setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    lappend leaf_drivers [list [$leaf findITerm CLK] $x $y]
    incr index
  }
}
puts "Clock tree: $clones clock gate clones"

# Leaf buffers for the ungated flops, region by region
set leaves 0
for {set region 0} {$region < $regions} {incr region} {
  set members [lmap flop $flops {expr {[region_of [lindex $flop 1]] == $region ? $flop : [continue]}}]
  foreach group [bisect $members 12 $leaf_span] {
    lassign [centroid $group] x y
    set buffer [add_buffer clock_leaf_$leaves BUFx4_ASAP7_75t_L $x $y]
    foreach flop $group {
      [lindex $flop 0] disconnect
      [lindex $flop 0] connect [output_net $buffer]
    }
    lappend leaf_drivers [list [$buffer findITerm A] $x $y]
    incr leaves
  }
}
puts "Clock tree: $leaves leaf buffers"

# Trunk and spine along the cell band
set spine_y [expr {$core_y0 + 16.0 * $dbu}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [add_buffer clock_root BUFx16f_ASAP7_75t_L [expr {$core_x0 + 2 * $dbu}] [lindex [center $port_box] 1]]
$clock_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net

set middle [expr {($core_x0 + $core_x1) / 2}]
set previous $root
foreach fraction {0.33 0.67} index {0 1} {
  set x [expr {$core_x0 + $fraction * ($middle - $core_x0)}]
  set repeater [add_buffer clock_trunk_$index BUFx16f_ASAP7_75t_L $x $spine_y]
  [$repeater findITerm A] connect [output_net $previous]
  set previous $repeater
}

set level [list [add_buffer clock_spine_0 BUFx16f_ASAP7_75t_L $middle $spine_y]]
[[lindex $level 0] findITerm A] connect [output_net $previous]
set spine_buffers 1
for {set depth 1} {$depth <= 3} {incr depth} {
  set offset [expr {($core_x1 - $core_x0) / double(1 << ($depth + 1))}]
  set cell [expr {$depth < 3 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set next {}
  foreach parent $level {
    lassign [center [$parent getBBox]] x y
    foreach side {-1 1} {
      set name [expr {$depth < 3 ? "clock_spine_$spine_buffers" : "clock_tap_[region_of [expr {$x + $side * $offset}]]"}]
      set child [add_buffer $name $cell [expr {$x + $side * $offset}] $spine_y]
      [$child findITerm A] connect [output_net $parent]
      lappend next $child
      incr spine_buffers
    }
  }
  set level $next
}
set taps [lsort -command [list apply {{a b} {expr {[lindex [center [$a getBBox]] 0] - [lindex [center [$b getBBox]] 0]}}}] $level]

# Region trees: leaves under sub-taps, sub-taps under mid-taps, mid-taps under upper taps, upper
# taps on the region tap
# Each level groups by position and puts a buffer at the group's centroid, so that every net is
# short and every flop of every region has the same number of stages. A flat tap net over a whole region put 56 um of wire between the tap and its
# far sub-taps, 50 ps later than the near ones.
proc add_level {drivers size span cell prefix} {
  global level_count
  set inputs {}
  foreach group [bisect $drivers $size $span] {
    lassign [centroid $group] x y
    set buffer [add_buffer ${prefix}_[incr level_count($prefix)] $cell $x $y]
    foreach driver $group {
      set iterm [lindex $driver 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [output_net $buffer]
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

array set level_count {clock_sub_tap 0 clock_mid_tap 0 clock_upper_tap 0}
for {set region 0} {$region < $regions} {incr region} {
  set tap [lindex $taps $region]
  set members [lmap driver $leaf_drivers {expr {[region_of [lindex $driver 1]] == $region ? $driver : [continue]}}]
  set sub_taps [add_level $members 10 [expr {15 * $dbu}] BUFx8_ASAP7_75t_L clock_sub_tap]
  set mid_taps [add_level $sub_taps 4 [expr {25 * $dbu}] BUFx8_ASAP7_75t_L clock_mid_tap]
  set upper_taps [add_level $mid_taps 3 [expr {40 * $dbu}] BUFx12f_ASAP7_75t_L clock_upper_tap]
  foreach driver $upper_taps {
    [lindex $driver 0] connect [output_net $tap]
  }
  puts "Clock tree: region $region, [llength $members] leaves, [llength $sub_taps] sub-taps,\
    [llength $mid_taps] mid-taps, [llength $upper_taps] upper taps"
}

# Macro clock pins
# A macro clock pin loads 25 fF, as much as 50 flops, so each macro gets a buffer of its own at the
# top of its pin channel, beside its pins, fed from the region tap. An early macro clock would cost
# setup on the address paths into the buffer macros, the closest paths of r05, so the macros are
# balanced to the flops, and hold at the macro inputs is left to repair.
set macro_buffers 0
set macros [dict create]
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  dict lappend macros $inst $iterm
}
dict for {inst pins} $macros {
  lassign [center [[lindex $pins 0] getBBox]] x y
  set buffer [add_buffer clock_macro_$macro_buffers BUFx12f_ASAP7_75t_L $x [expr {$y - 3 * $dbu}]]
  [$buffer findITerm A] connect [output_net [lindex $taps [region_of $x]]]
  foreach iterm $pins {
    $iterm connect [output_net $buffer]
  }
  incr macro_buffers
}
puts "Clock tree: $spine_buffers trunk and spine buffers, $macro_buffers macro buffers"

# Region taps sized by their load
foreach tap $taps {
  set loads [expr {[llength [[output_net $tap] getITerms]] - 1}]
  set cell [expr {$loads <= 4 ? "BUFx12f_ASAP7_75t_L" : ($loads <= 8 ? "BUFx16f_ASAP7_75t_L" : "BUFx24_ASAP7_75t_L")}]
  $tap swapMaster [master $cell]
  puts "Clock tree: [$tap getName] drives $loads buffers as $cell"
}

# Legal places, clock cells first
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
source $::env(DMM_FUNC_SDC)
set_propagated_clock [all_clocks]

# Balance by size
# Each level's wires differ in length from region to region, so some sub-trees end up early and
# some late. Every region tap, mid-tap and sub-tap is sized by one step at a time: a tap against
# the median of all flops, a mid-tap against its tap and a sub-tap against its mid-tap, at the slow
# corner, until all are within 4 ps. The macro buffers are sized against the same median. A
# sub-tree that is still early at the smallest size gets a BUFx2 in front of it.
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
# A smaller size is refused where the slew at the output is already over 50 ps at SS, so that the
# register clock pins stay under 60 ps at TT.
set slew_limit 50.0

proc registers_below {net kind} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set pins [concat $pins [registers_below [[$inst findITerm GCLK] getNet] $kind]]
    } elseif {[string match BUF* $cell]} {
      set pins [concat $pins [registers_below [[$inst findITerm Y] getNet] $kind]]
    } elseif {[$inst isBlock] == ($kind eq "macro")} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]}]
  }
  return [expr {1e12 * $total / [llength $pins]}]
}

# name {instance parent kind registers}, parents first
set tuned [dict create]
foreach pattern {clock_tap_* clock_macro_* clock_upper_tap_* clock_mid_tap_* clock_sub_tap_* leaf} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {$pattern eq "leaf"} {
      if {![string match clock_leaf_* $name] && ![string match ICG* $cell]} {
        continue
      }
    } elseif {![string match $pattern $name]} {
      continue
    }
    set kind [expr {[string match clock_macro* $name] ? "macro" : "flop"}]
    set output [expr {[string match ICG* $cell] ? [[$inst findITerm GCLK] getNet] : [output_net $inst]}]
    set registers [registers_below $output $kind]
    if {![llength $registers]} {
      continue
    }
    set driver ""
    set input [expr {[string match ICG* $cell] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set parent [expr {[string match clock_tap_* $name] || [string match clock_macro_* $name] ? "" : $driver}]
    dict set tuned $name [list $inst $parent $kind $registers]
  }
}

set delays 0
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  set flop_means {}
  dict for {name entry} $tuned {
    lassign $entry inst parent kind registers
    dict set means $name [mean_arrival $registers]
    if {[string match clock_tap_* $name]} {
      lappend flop_means [dict get $means $name]
    }
  }
  set sorted [lsort -real $flop_means]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set changes 0
  set worst 0.0
  set errors {}
  dict for {name entry} $tuned {
    lassign $entry inst parent kind registers
    if {$parent ne ""} {
      set target [dict get $means $parent]
    } else {
      set target $median
    }
    set error [expr {[dict get $means $name] - $target}]
    set worst [expr {max($worst, abs($error))}]
    lappend errors [list $name [[$inst getMaster] getName] $error]
    set step [expr {$error > 4.0 ? 1 : ($error < -4.0 ? -1 : 0)}]
    set output_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "$name/GCLK" : "$name/Y"}]
    if {$step < 0 && [get_property [get_pins $output_pin] slew_max] > $slew_limit} {
      set step 0
    }
    set choices [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $sizes}]
    set index [lsearch $choices [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]]
    set next [expr {min([llength $choices] - 1, max([string match clock_tap_* $name] ? 5 : ([string match clock_macro_* $name] ? 4 : 0), $index + $step))}]
    if {$next != $index} {
      $inst swapMaster [master [lindex $choices $next]_ASAP7_75t_L]
      incr changes
    } elseif {$error < -10.0 && ![string match clock_tap_* $name]} {
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set net [$input getNet]
      lassign [center [$inst getBBox]] x y
      set delay [add_buffer clock_delay_[incr delays] BUFx2_ASAP7_75t_L $x $y]
      [$delay findITerm A] connect $net
      $input disconnect
      $input connect [output_net $delay]
      incr changes
    }
  }
  puts [format "Clock tree: balance pass %d, median %.1f ps, worst %.1f ps off its target, %d changes, %d delay buffers" \
    $pass $median $worst $changes $delays]
  if {!$changes} {
    break
  }
}
foreach entry [lrange [lsort -real -decreasing -index 2 [lmap e $errors {lreplace $e 2 2 [expr {abs([lindex $e 2])}]}]] 0 14] {
  puts [format "Clock tree: %s %s %.1f ps from its target" {*}$entry]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_0_clock_tree.odb

# VT plan, at a level that sets an SLVT share (dmm_950)
if {[info exists ::env(DMM_VT_SHARE)]} {
  source $::env(FLOW_SCRIPTS)/vt_plan.tcl
}

# Repair at the slow and the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
