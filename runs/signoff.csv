name,figure,value
dmm,bench_drain_clocks,178
dmm,bench_reads_per_clock,2
dmm,bench_writes_per_clock,1
dmm,cell_area_um2,7284.53
dmm,core_area_um2,27443.1
dmm,die_area_um2,29393.3
dmm,excepted_endpoints,4
dmm,exceptions,6
dmm,hold_slack_ns,0.002982
dmm,max_delays_ns,0.588
dmm,period_ns,1.176
dmm,power_mw,97.3542
dmm,setup_slack_ns,-0.24821
dmm,synth_cells,47698
dmm,timed_endpoints,21024
dmm,wire_length_um,744920
