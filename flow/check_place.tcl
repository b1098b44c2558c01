# Checks of the globally placed database, one mode a session
#
# Run through the flow's 'run' target with DMM_CHECK_MODE set to flow, func or shift. The log
# is read by check_place.py, which fails on the messages named there and on a log without the
# closing line.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Constraints as each mode reads them
set mode $::env(DMM_CHECK_MODE)
if {$mode eq "flow"} {
  set ::env(DMM_SCAN_EN_FREE) 1
  set sdc $::env(DMM_FUNC_SDC)
} elseif {$mode eq "func"} {
  unset -nocomplain ::env(DMM_SCAN_EN_FREE)
  set sdc $::env(DMM_FUNC_SDC)
} elseif {$mode eq "shift"} {
  unset -nocomplain ::env(DMM_SCAN_EN_FREE)
  set sdc constraints/dmm_shift.sdc
} else {
  error "unknown mode $mode"
}
puts "CHECK sdc $sdc in mode $mode"
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Unconstrained endpoints and other holes in the constraints
# check_setup also lists the first stage of the reset synchronizer, which only a set_max_delay
# from rst_n bounds. An endpoint that such a bound times is reported as bounded, not as a fault.
puts "CHECK setup"
sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]
puts -nonewline $setup
set listing 0
foreach line [split $setup "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    set listing 0
    continue
  }
  if {!$listing} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set paths [find_timing_paths -path_delay max -to $pins]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
    puts "CHECK bounded $name"
  } else {
    puts "CHECK unconstrained $name"
  }
}

if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # Macros: fixed, inside the core, on the grid, facing east or west, flush north, apart
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "CHECK illegal macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "CHECK illegal macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "CHECK illegal macro $name: off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "CHECK illegal macro $name: orientation [$inst getOrient]"
    }
    if {[$box yMax] != [$core yMax]} {
      puts "CHECK illegal macro $name: not flush with the north core edge"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        puts "CHECK illegal macro [$a getName]: overlaps [$b getName]"
      }
    }
  }
  puts "CHECK macros [llength $macros]"

  # Supplies: every supply pin on its net, and each net's grid connected
  # The flow connects the supply pins of cells added after the grid only at its final report,
  # so the same global connection is made here first. Cells are not on their rows yet, so the
  # grid is checked with its fixed instances only.
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "CHECK unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    puts "CHECK power grid $net"
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "CHECK unconnected supply $net: $message"
    }
  }
}

puts "CHECK done"
