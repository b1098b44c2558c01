# Hold endpoints of a routed ECO database below the flow's margin, in one mode at one corner
#
# Each corner is timed in a session of its own, as in sign-off. The port budgets count from the
# register nearest the mean clock arrival, and with two corners loaded the SDC picks one register
# for both, which moved the worst scan input's hold by 11 ps in mode shift.

source $::env(SCRIPTS_DIR)/load.tcl
set hold_corner $::env(HOLD_CORNER)
set ::env(CORNERS) $hold_corner

# Clock gates without the enable condition on their clock arc
# The stock Liberty passes the gate's clock only when ENA or SE is 1 in its own right. With
# scan_en held at 1 in mode shift, OpenSTA then passes no rising edge, and every register behind a
# gate goes untimed. Sign-off reads the libraries without that condition, and so do we, from
# copies made for the session.
set liberty_key [string toupper $hold_corner]_LIB_FILES
set liberty_copies $::env(RESULTS_DIR)/hold_liberty/$::env(HOLD_MODE)_$hold_corner
file mkdir $liberty_copies
set libraries {}
foreach library $::env($liberty_key) {
  if {[file extension $library] eq ".lib"} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
      set library $liberty_copies/[file tail $library]
      set channel [open $library w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  lappend libraries $library
}
set ::env($liberty_key) $libraries
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $hold_corner $::env(RESULTS_DIR)/$::env(HOLD_DATABASE).spef
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Worst path of each endpoint below the margin
set margin $::env(HOLD_SLACK_MARGIN)
set mode $::env(HOLD_MODE)
set list [open $::env(HOLD_LIST) w]
set below 0
set failing 0
foreach path [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}] -sort_by_slack] {
  set slack [get_property $path slack]
  puts $list [format "%s %s %s %.2f %s" [get_full_name [get_property $path endpoint]] $mode $hold_corner \
    $slack [get_full_name [get_property $path startpoint]]]
  incr below
  if {$slack < 0} {
    incr failing
  }
}
close $list
puts [format "HOLD %s %s %s hold_worst_ps %.1f below_margin %d failing %d setup_worst_ps %.1f" \
  $::env(HOLD_DATABASE) $mode $hold_corner [worst_slack -corner $hold_corner -min] $below $failing \
  [worst_slack -corner $hold_corner -max]]
