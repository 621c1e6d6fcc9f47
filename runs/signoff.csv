name,figure,value
nwp,bench_local_latency_cycles,6
nwp,bench_remote_latency_cycles,7
nwp,bench_throughput_pct,98.5
nwp,cell_area_um2,17868.8
nwp,core_area_um2,87892.4
nwp,die_area_um2,89958.4
nwp,excepted_endpoints,7156
nwp,exceptions,10
nwp,hold_slack_ns,0.00718
nwp,max_delays_ns,4.952
nwp,period_ns,0.952
nwp,power_mw,164.029
nwp,setup_slack_ns,0.075114
nwp,synth_cells,84584
nwp,timed_endpoints,120350
nwp,wire_length_um,1.20265e+06
