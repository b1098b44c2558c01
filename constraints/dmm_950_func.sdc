# Carnallite-DMM functional mode, 950 MHz grade (ps, fF)

# Core clock
create_clock -name core_clk -period 1052 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan held off
# The flow sets DMM_SCAN_EN_FREE so that shift paths are timed at the core clock and get hold
# repair, and so that clock gates with SE free pass the clock in OpenSTA. Sign-off reads this
# file without it.
set dmm_scan_en_free [expr {[info exists ::env(DMM_SCAN_EN_FREE)] && $::env(DMM_SCAN_EN_FREE)}]
if {!$dmm_scan_en_free} {
    # Operation holds scan_en low (Carnallite-DMM interface, Scan)
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Step bus, 45% of the period outside
set_input_delay {*}$outside -max 473 [get_ports step_*]
set_input_delay {*}$outside -min 0 [get_ports step_*]

# Read responses, 40% outside
set_output_delay {*}$outside -max 421 [get_ports resp*]
set_output_delay {*}$outside -min 0 [get_ports resp*]

# Status, 45% outside
set_output_delay {*}$outside -max 473 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Scan ports, half the period outside
set_input_delay {*}$outside -max 526 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 526 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In the flow only, scan_en reaches the 4,800 scan and clock-gate enable pins within a whole core
# period. It changes only between shift and capture, never within a core-clock cycle of
# operation, so the flow's timing of it at core_clk is there for hold repair alone and its setup
# budget is not a requirement. This is a delay, not a timing exception.
if {$dmm_scan_en_free} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# Reset
# rst_n is asynchronous at the pin and only reaches the first stage of dmm_reset_sync. We bound its
# wire to half a period, so that the first accepted clock given in Carnallite-DMM interface, Reset, holds.
set_max_delay -ignore_clock_latency 526 -from [get_ports rst_n]
# rst_n may change at any time against the clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
