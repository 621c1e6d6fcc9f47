name,figure,value
nwp,bench_local_latency_cycles,6
nwp,bench_remote_latency_cycles,7
nwp,bench_throughput_pct,98.5
nwp,cell_area_um2,17809.3
nwp,core_area_um2,87892.4
nwp,die_area_um2,89958.4
nwp,excepted_endpoints,7148
nwp,exceptions,10
nwp,hold_slack_ns,0.007379
nwp,max_delays_ns,4.952
nwp,period_ns,0.952
nwp,power_mw,164.648
nwp,setup_slack_ns,0.051473
nwp,synth_cells,85360
nwp,timed_endpoints,120442
nwp,wire_length_um,1.23346e+06
nwp_eco1,bench_local_latency_cycles,6
nwp_eco1,bench_remote_latency_cycles,7
nwp_eco1,bench_throughput_pct,98.5
nwp_eco1,cell_area_um2,17812.5
nwp_eco1,core_area_um2,87892.4
nwp_eco1,die_area_um2,89958.4
nwp_eco1,eco_cells,33
nwp_eco1,excepted_endpoints,7148
nwp_eco1,exceptions,10
nwp_eco1,hold_slack_ns,0.007379
nwp_eco1,max_delays_ns,4.952
nwp_eco1,period_ns,0.952
nwp_eco1,power_mw,164.648
nwp_eco1,setup_slack_ns,0.013917
nwp_eco1,synth_cells,84941
nwp_eco1,timed_endpoints,120442
nwp_eco1,wire_length_um,1.23361e+06
nwp_eco2,bench_local_latency_cycles,6
nwp_eco2,bench_remote_latency_cycles,7
nwp_eco2,bench_throughput_pct,98.5
nwp_eco2,cell_area_um2,17825.5
nwp_eco2,core_area_um2,87892.4
nwp_eco2,die_area_um2,89958.4
nwp_eco2,eco_cells,140
nwp_eco2,excepted_endpoints,7156
nwp_eco2,exceptions,10
nwp_eco2,hold_slack_ns,0.007602
nwp_eco2,max_delays_ns,4.952
nwp_eco2,period_ns,0.952
nwp_eco2,power_mw,164.681
nwp_eco2,setup_slack_ns,0.013917
nwp_eco2,synth_cells,84995
nwp_eco2,timed_endpoints,120454
nwp_eco2,wire_length_um,1.24011e+06
