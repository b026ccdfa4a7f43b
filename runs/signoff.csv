name,figure,value
dte,bench_cycles_per_tile,16
dte,bench_read_latency_cycles,6.98
dte,cell_area_um2,6684.04
dte,core_area_um2,63338.1
dte,die_area_um2,64593.1
dte,excepted_endpoints,7753
dte,exceptions,21
dte,hold_slack_ns,0.005255
dte,max_delays_ns,0.8889
dte,multicycles,-1
dte,period_ns,0.8889
dte,power_mw,112.144
dte,setup_slack_ns,0.002254
dte,synth_cells,31208
dte,timed_endpoints,32072
dte,wire_length_um,448337
dte_channel,bench_cycles_per_tile,16
dte_channel,bench_read_latency_cycles,6.98
dte_channel,cell_area_um2,6276.35
dte_channel,core_area_um2,8759.37
dte_channel,die_area_um2,9170.06
dte_channel,excepted_endpoints,10602
dte_channel,exceptions,22
dte_channel,hold_slack_ns,0.013548
dte_channel,max_delays_ns,1.8222
dte_channel,period_ns,0.8889
dte_channel,power_mw,5.74155
dte_channel,setup_slack_ns,0.052164
dte_channel,synth_cells,24123
dte_channel,timed_endpoints,44760
dte_channel,wire_length_um,218891
