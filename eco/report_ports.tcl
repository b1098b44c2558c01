# Port paths of the ECO revision, with the parasitics that the final report extracted

proc port_slack {label side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner {*}$args] 0]
  puts [format "ECO final %s %s_slack_ps %.1f" $label $corner [get_property $path slack]]
}

port_slack responses max slow -to [get_ports resp*]
port_slack status max slow -to [get_ports stat_*]
port_slack step_bus max slow -from [get_ports step_*]
port_slack responses min fast -to [get_ports resp*]
puts [format "ECO final setup_wns_ps %.1f hold_wns_fast_ps %.1f" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
report_checks -path_delay max -corner slow -to [get_ports resp*] -fields {slew cap fanout} -digits 1
