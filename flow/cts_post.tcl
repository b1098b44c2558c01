# Macro clocks, port budgets against the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(DMM_FUNC_SDC)
estimate_parasitics -placement

# Macro clock pins on the register tree
# The macros' clock pins sit at the top of their pin channels, up to 80 um from the nearest leaf of
# the tree, and a leaf loaded with that wire and 50 fF of pins was 100 ps late with 240 ps of slew.
# Each channel's pins get a buffer of their own at the channel's top, fed from the tree net whose
# arrival brings the pins about 30 ps ahead of the flops' mean at the fast corner. That covers
# the macros' 50 ps input hold with clock-to-output and wire.
set early 30e-12
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# A net of the tree that reaches the clock port through buffers alone, with no clock gate
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

proc fast_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrival core_clk fast]} {
    return ""
  }
  return [dict get $arrival core_clk fast]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [::clock_arrival::measure core_clk] clock pins means
set target [expr {[dict get $means fast] - $early}]

# Tree nets that may feed a channel buffer
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_clock $net]} {
    continue
  }
  set arrival [fast_arrival [$inst getName]/Y]
  if {$arrival eq ""} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  lappend taps [list $net $x $y $arrival]
}
if {![llength $taps]} {
  error "no clock tree buffer found for the macro clocks"
}

# Macro clock pins, taken off the net by cts_pre.tcl
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq "NULL"} {
      lappend macro_clock_pins $iterm
    }
  }
}

# Channels: pins within 10 um of each other along the strip
set channels {}
foreach iterm $macro_clock_pins {
  lassign [center [$iterm getBBox]] x y
  set joined 0
  for {set i 0} {$i < [llength $channels]} {incr i} {
    lassign [lindex $channels $i] channel_x channel_y members
    if {abs($channel_x - $x) < 10 * $dbu} {
      lset channels $i [list [expr {($channel_x + $x) / 2}] [expr {min($channel_y, $y)}] [linsert $members end $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend channels [list $x $y [list $iterm]]
  }
}

# One buffer a channel, placed under the clock pins; detailed placement legalizes it
set buffers {}
set index 0
foreach channel $channels {
  lassign $channel x y members
  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$index"]
  set net [odb::dbNet_create $block "macro_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $x $y $members 20e-12]
  incr index
}

# Choose each buffer's feed, then correct the assumed buffer and wire delay by the measured one.
# A channel keeps the feed that came closest over the rounds.
set best {}
for {set round 0} {$round < 3} {incr round} {
  set corrected {}
  foreach entry $buffers {
    lassign $entry buffer x y members offset
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set choice ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $offset - $target) * 1e12 + 0.2 * $distance}]
      if {$choice eq "" || $cost < [lindex $choice 1]} {
        set choice [list $net $cost]
      }
    }
    $input connect [lindex $choice 0]
    lappend corrected [list $buffer $x $y $members $offset]
  }
  estimate_parasitics -placement
  set buffers {}
  set worst 0
  foreach entry $corrected {
    lassign $entry buffer x y members offset
    set pin [lindex $members 0]
    set error [expr {[fast_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {![dict exists $best $buffer] || abs($error) < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [[$buffer findITerm A] getNet] [expr {abs($error)}]]
    }
    lappend buffers [list $buffer $x $y $members [expr {$offset + $error}]]
  }
  if {$worst < 8e-12} {
    break
  }
}
dict for {buffer choice} $best {
  set input [$buffer findITerm A]
  if {[$input getNet] ne [lindex $choice 0]} {
    $input disconnect
    $input connect [lindex $choice 0]
  }
}
estimate_parasitics -placement
foreach entry $buffers {
  lassign $entry buffer x y members offset
  foreach iterm $members {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts [format "Macro clock %s from %s on %s: %.1f ps at the fast corner against %.1f" $name [$buffer getName] \
      [[[$buffer findITerm A] getNet] getName] [expr {[fast_arrival $name] * 1e12}] [expr {$target * 1e12}]]
  }
}

# Port delays count from the tree's mean arrival, so the SDC is read again with the macros on it
source $::env(DMM_FUNC_SDC)
report_clock_skew

# Repair at the slow and the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
