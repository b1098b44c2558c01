# Timing, size and Vt mix of the placed block, for the run records
#
# Run through the flow's 'run' target. Slack is at the slow corner with placement parasitics,
# scan flops, clock gates, derates and uncertainty, and ideal clocks.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(DMM_REPORT_STAGE)] ? $::env(DMM_REPORT_STAGE) : "3_place"}]
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

# Setup at the slow corner
puts [format "REPORT setup_wns_ps %.1f" [worst_slack -corner slow -max]]
puts [format "REPORT setup_tns_ps %.1f" [total_negative_slack -corner slow -max]]
puts [format "REPORT hold_wns_fast_ps %.1f" [worst_slack -corner fast -min]]

# Ten worst endpoints with their start points
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  puts [format "REPORT path %8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1

# Drain pick: step_rd*_mem S0 registers to the read address of buffer copy 2
set s0 {}
foreach path [find_timing_paths -path_delay max -from [get_ports {step_rd0_mem* step_rd1_mem*}] -group_path_count 100 -endpoint_path_count 1] {
  lappend s0 [get_cells -of_objects [get_property $path endpoint]]
}
set copy2_address {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64"] {
  if {![string match *u_copy2* [get_full_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[string match raddr_in* [get_property $pin name]]} {
      lappend copy2_address $pin
    }
  }
}
puts "REPORT drain_pick from [llength $s0] S0 registers to [llength $copy2_address] copy-2 address pins"
report_checks -path_delay max -corner slow -from $s0 -to $copy2_address -fields {slew cap fanout} -digits 1

# Size and Vt mix
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "REPORT cells %d cell_area_um2 %.1f slvt_pct %.1f" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area
