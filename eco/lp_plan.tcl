# Plan of the macro clock gates of revision dmm_lp, on dmm's final database at one corner
#
# Run as: DATABASE=6_final.odb SPEF=SS.spef SDC=constraints/dmm_func.sdc CORNER=SS|FF OUT=dir \
#         [LP_GATE_CELLS="ICGx2_ASAP7_75t_L ..."] openroad -no_init -no_splash -exit -threads 4 eco/lp_plan.tcl
# Times every macro clock pin, its enable and the macro's own paths on the database as it is, then
# puts a clock gate beside each clock pin behind the macro's leaf buffer, as eco/lp_gate.tcl does,
# and times them again for each gate size. The new nets have no parasitics here, so the figures
# after the change leave out about 3 um of wire a gate. Writes OUT/plan_CORNER.tsv.

proc fail {message} {
  puts "FAIL lp_plan: $message"
  exit 1
}

foreach name {DATABASE SPEF SDC CORNER OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set out_dir $::env(OUT)
file mkdir $out_dir
set gate_cells [expr {[info exists ::env(LP_GATE_CELLS)] ? $::env(LP_GATE_CELLS) : "ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L"}]

source [file join [file dirname [info script]] .. scripts corner_liberty.tcl]
read_corner_liberty $corner $out_dir/liberty_$corner

read_db $::env(DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1
set block [ord::get_db_block]
source [file join [file dirname [info script]] lp_ports.tcl]

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc slack {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $::side -group_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

proc arrival {pin} {
  set value [get_property $pin arrival_${::side}_rise]
  if {$value eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [format %.1f $value]
}

# Register clock arrivals, flops and macros apart
proc arrival_range {kind} {
  set low ""
  set high ""
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] != ($kind eq "macros")} {
      continue
    }
    set value [get_property $pin arrival_${::side}_rise]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  foreach port $::lp_ports {
    if {$kind eq "macros"} {
      set value [get_property [get_pins [lindex $port 1]] arrival_${::side}_rise]
      if {$value < $low} { set low $value }
      if {$value > $high} { set high $value }
    }
  }
  return [format "%.1f %.1f" $low $high]
}

# Macro input pins below a hold slack, at FF
proc hold_count {limit} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [iterm_pin $iterm]
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set value [get_property $pin slack_min]
      if {$value ne "" && $value < $limit} {
        incr count
      }
    }
  }
  return $count
}

# Each macro's own paths: the worst into its inputs and out of its outputs
proc macro_paths {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [iterm_pin $iterm]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } elseif {![llength [get_property $pin clocks]]} {
      lappend inputs $pin
    }
  }
  return [list [slack -to $inputs] [slack -through $outputs]]
}

set channel [open $out_dir/plan_$corner.tsv w]
puts $channel "corner\tgate\tmacro\tclock_pin\tenable\tleaf\tlatency_ps\tenable_slack_ps\tgate_enable_slack_ps\tgate_delay_ps\tclock_slew_ps\tinputs_slack_ps\toutputs_slack_ps"

# The database as it is
foreach port $lp_ports {
  lassign $port macro clock_pin enable_pin leaf
  set pin [get_pins $clock_pin]
  lassign [macro_paths [$block findInst $macro]] inputs outputs
  puts $channel [join [list $corner none $macro $clock_pin $enable_pin $leaf [arrival $pin] \
    [slack -to [get_pins $enable_pin]] - - [format %.1f [get_property $pin slew_${side}]] $inputs $outputs] \t]
}
puts [format "PLAN %s none flops %s macros %s hold_below_10ps %d" $corner [arrival_range flops] [arrival_range macros] \
  [expr {$corner eq "FF" ? [hold_count 10] : 0}]]

# The gates
# A gate between each leaf buffer and its macro clock pin, at the pin. Its enable is the net on the
# macro's own enable pin.
set gates {}
set index 0
foreach port $lp_ports {
  lassign $port macro clock_pin enable_pin leaf
  set macro_iterm [sta::sta_to_db_pin [get_pins $clock_pin]]
  set enable_net [[sta::sta_to_db_pin [get_pins $enable_pin]] getNet]
  set leaf_net [$macro_iterm getNet]
  set master [[ord::get_db] findMaster [lindex $gate_cells 0]]
  set gate [odb::dbInst_create $block $master lp_plan_gate_$index]
  set gated [odb::dbNet_create $block lp_plan_gated_$index]
  $gated setSigType CLOCK
  lassign [$macro_iterm getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $macro_iterm disconnect
  $macro_iterm connect $gated
  [$gate findITerm CLK] connect $leaf_net
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm ENA] connect $enable_net
  lappend gates [list $gate $port]
  incr index
}

foreach cell $gate_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "no gate cell $cell"
  }
  foreach entry $gates {
    lassign $entry gate port
    $gate swapMaster $master
  }
  foreach entry $gates {
    lassign $entry gate port
    lassign $port macro clock_pin enable_pin leaf
    set name [$gate getName]
    set pin [get_pins $clock_pin]
    lassign [macro_paths [$block findInst $macro]] inputs outputs
    set delay [expr {[get_property [get_pins $name/GCLK] arrival_${side}_rise] - [get_property [get_pins $name/CLK] arrival_${side}_rise]}]
    puts $channel [join [list $corner $cell $macro $clock_pin $enable_pin $leaf [arrival $pin] \
      [slack -to [get_pins $enable_pin]] [slack -to [get_pins $name/ENA]] [format %.1f $delay] \
      [format %.1f [get_property $pin slew_${side}]] $inputs $outputs] \t]
  }
  puts [format "PLAN %s %s flops %s macros %s hold_below_10ps %d worst %.1f" $corner $cell [arrival_range flops] \
    [arrival_range macros] [expr {$corner eq "FF" ? [hold_count 10] : 0}] [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
close $channel
puts "PLAN written $out_dir/plan_$corner.tsv"
