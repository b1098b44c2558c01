name,figure,value
dmm,bench_drain_clocks,178
dmm,bench_reads_per_clock,2
dmm,bench_writes_per_clock,1
dmm,cell_area_um2,7271.91
dmm,core_area_um2,27601.7
dmm,die_area_um2,29561.2
dmm,excepted_endpoints,4
dmm,exceptions,6
dmm,hold_slack_ns,0.004481
dmm,max_delays_ns,0.588
dmm,period_ns,1.176
dmm,power_mw,98.3678
dmm,setup_slack_ns,0.011466
dmm,synth_cells,48034
dmm,timed_endpoints,21666
dmm,wire_length_um,754167
dmm_950,bench_drain_clocks,178
dmm_950,bench_reads_per_clock,2
dmm_950,bench_writes_per_clock,1
dmm_950,cell_area_um2,7517.7
dmm_950,core_area_um2,27601.7
dmm_950,die_area_um2,29561.2
dmm_950,excepted_endpoints,4
dmm_950,exceptions,6
dmm_950,hold_slack_ns,0.002244
dmm_950,max_delays_ns,1.114
dmm_950,period_ns,1.052
dmm_950,power_mw,110.137
dmm_950,setup_slack_ns,0.001909
dmm_950,synth_cells,48034
dmm_950,timed_endpoints,21710
dmm_950,wire_length_um,765695
dmm_eco,bench_drain_clocks,178
dmm_eco,bench_reads_per_clock,2
dmm_eco,bench_writes_per_clock,1
dmm_eco,cell_area_um2,7369.67
dmm_eco,core_area_um2,27601.7
dmm_eco,die_area_um2,29561.2
dmm_eco,excepted_endpoints,4
dmm_eco,exceptions,6
dmm_eco,hold_slack_ns,0.000376
dmm_eco,max_delays_ns,0.588
dmm_eco,period_ns,1.176
dmm_eco,power_mw,99.2759
dmm_eco,setup_slack_ns,0.002109
dmm_eco,synth_cells,48034
dmm_eco,timed_endpoints,21666
dmm_eco,wire_length_um,781395
dmm_lp,bench_drain_clocks,178
dmm_lp,bench_reads_per_clock,2
dmm_lp,bench_writes_per_clock,1
dmm_lp,cell_area_um2,7287.39
dmm_lp,core_area_um2,27601.7
dmm_lp,die_area_um2,29561.2
dmm_lp,excepted_endpoints,4
dmm_lp,exceptions,6
dmm_lp,hold_slack_ns,0.00109
dmm_lp,max_delays_ns,0.588
dmm_lp,period_ns,1.176
dmm_lp,power_mw,69.0588
dmm_lp,setup_slack_ns,0.018044
dmm_lp,synth_cells,48054
dmm_lp,timed_endpoints,21706
dmm_lp,wire_length_um,751634
dmm_meco,bench_drain_clocks,178
dmm_meco,bench_reads_per_clock,2
dmm_meco,bench_writes_per_clock,1
dmm_meco,cell_area_um2,7271.91
dmm_meco,core_area_um2,27601.7
dmm_meco,die_area_um2,29561.2
dmm_meco,excepted_endpoints,4
dmm_meco,exceptions,6
dmm_meco,hold_slack_ns,0.004704
dmm_meco,max_delays_ns,0.588
dmm_meco,period_ns,1.176
dmm_meco,power_mw,98.3684
dmm_meco,setup_slack_ns,0.011461
dmm_meco,synth_cells,48308
dmm_meco,timed_endpoints,21666
dmm_meco,wire_length_um,754398
