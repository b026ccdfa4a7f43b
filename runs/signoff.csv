name,figure,value
dte,bench_cycles_per_tile,16
dte,bench_read_latency_cycles,6.98
dte,cell_area_um2,6916.61
dte,core_area_um2,63338.1
dte,die_area_um2,64593.1
dte,excepted_endpoints,15270
dte,exceptions,22
dte,hold_slack_ns,0.006304
dte,max_delays_ns,0.8889
dte,multicycles,-1
dte,period_ns,0.8889
dte,power_mw,113.542
dte,setup_slack_ns,0.003576
dte,synth_cells,36165
dte,timed_endpoints,33564
dte,wire_length_um,498297
dte_channel,bench_cycles_per_tile,16
dte_channel,bench_read_latency_cycles,6.98
dte_channel,cell_area_um2,5835.94
dte_channel,core_area_um2,8759.37
dte_channel,die_area_um2,9170.06
dte_channel,excepted_endpoints,21388
dte_channel,exceptions,23
dte_channel,hold_slack_ns,0.010425
dte_channel,max_delays_ns,1.8222
dte_channel,period_ns,0.8889
dte_channel,power_mw,5.80786
dte_channel,setup_slack_ns,0.046223
dte_channel,synth_cells,24124
dte_channel,timed_endpoints,44760
dte_channel,wire_length_um,233300
