# Setup or hold paths of a routed database at one corner, for scripts/path_families.py
#
# Run as: DATABASE=6_final.odb SPEF=SS.spef SDC=constraints/dmm_950_func.sdc CORNER=SS|FF OUT=dir \
#         [CHECK=setup|hold] [SLACK_MAX=ps] openroad -no_init -no_splash -exit -threads 2 scripts/path_families.tcl
# The database gives the netlist and the positions. Writes OUT/CHECK_CORNER.json (one worst path
# per endpoint up to SLACK_MAX, default 60 for setup and 20 for hold, with the pins' positions),
# OUT/CHECK_CORNER_{step,resp,stat}.json (the worst path of each port group) and
# OUT/summary_CHECK_CORNER.tsv.

proc fail {message} {
  puts "FAIL path_families: $message"
  exit 1
}

foreach name {DATABASE SPEF SDC CORNER OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "no $name file $::env($name)"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ($corner eq "SS" ? "setup" : "hold")}]
switch $check {
  setup { set side max; set slack_max 60 }
  hold { set side min; set slack_max 20 }
  default { fail "check $check is neither setup nor hold" }
}
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}
set out_dir $::env(OUT)
file mkdir $out_dir

source [file join [file dirname [info script]] corner_liberty.tcl]
read_corner_liberty $corner $out_dir/liberty

read_db $::env(DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 1

# Parasitics must cover the routed nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}
set channel [open $out_dir/unannotated_$corner.txt w]
puts $channel $annotation
close $channel
puts "path_families: $unannotated drivers without parasitics"

# One worst path per endpoint, with the clock paths
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max \
  -format json > $out_dir/${check}_$corner.json

# The worst path of each port group, whatever its slack
report_checks -path_delay $side -from [get_ports step_*] -format json > $out_dir/${check}_${corner}_step.json
report_checks -path_delay $side -to [get_ports resp*] -format json > $out_dir/${check}_${corner}_resp.json
report_checks -path_delay $side -to [get_ports stat_*] -format json > $out_dir/${check}_${corner}_stat.json
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $out_dir/${check}_$corner.rpt

set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set failing [sta::endpoint_violation_count $side]
set table [open $out_dir/summary_${check}_$corner.tsv w]
puts $table "check\tcorner\tperiod_ps\tworst_ps\ttns_ps\tfailing\tunannotated"
set period [expr {[sta::Clock_period [lindex [all_clocks] 0]] * 1e12}]
puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%d" $check $corner $period [expr {$worst * 1e12}] \
  [expr {$total * 1e12}] $failing $unannotated]
close $table
puts [format "path_families %s %s: worst %.1f ps, TNS %.1f ps, %d failing endpoints, paths in %s" $check $corner \
  [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing $out_dir/${check}_$corner.json]
