name,figure,value
apec,bench_residual_latency_cycles,17
apec,bench_sample_cycles,80
apec,bench_update_cycles,640
apec,cell_area_um2,504530
apec,core_area_um2,8.52623e+06
apec,die_area_um2,8.65767e+06
apec,excepted_endpoints,8462
apec,exceptions,32
apec,hold_slack_ns,0.000304
apec,max_delays_ns,37.142
apec,period_ns,7.142
apec,power_mw,329.214
apec,setup_slack_ns,0.0729
apec,synth_cells,24256
apec,timed_endpoints,23689
apec,wire_length_um,1.93762e+06
apec_channel,bench_residual_latency_cycles,17
apec_channel,bench_sample_cycles,80
apec_channel,bench_update_cycles,640
apec_channel,cell_area_um2,872231
apec_channel,core_area_um2,1.69327e+06
apec_channel,die_area_um2,1.75081e+06
apec_channel,excepted_endpoints,182
apec_channel,exceptions,6
apec_channel,hold_slack_ns,0.034846
apec_channel,multicycles,3
apec_channel,period_ns,7.142
apec_channel,power_mw,74.1202
apec_channel,setup_slack_ns,0.095008
apec_channel,synth_cells,49524
apec_channel,timed_endpoints,24052
apec_channel,wire_length_um,2.21012e+06
