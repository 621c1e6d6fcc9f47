name,figure,value
nwp,bench_local_latency_cycles,6
nwp,bench_remote_latency_cycles,7
nwp,bench_throughput_pct,98.5
nwp,cell_area_um2,17864.1
nwp,core_area_um2,87892.4
nwp,die_area_um2,89958.4
nwp,excepted_endpoints,7156
nwp,exceptions,10
nwp,hold_slack_ns,0.004953
nwp,max_delays_ns,4.952
nwp,period_ns,0.952
nwp,power_mw,164.773
nwp,setup_slack_ns,0.065973
nwp,synth_cells,84912
nwp,timed_endpoints,120350
nwp,wire_length_um,1.20355e+06
