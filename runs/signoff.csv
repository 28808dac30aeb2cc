name,figure,value
apec,bench_residual_latency_cycles,17
apec,bench_sample_cycles,80
apec,bench_update_cycles,640
apec,cell_area_um2,498880
apec,core_area_um2,8.52623e+06
apec,die_area_um2,8.65767e+06
apec,excepted_endpoints,7508
apec,exceptions,20
apec,hold_slack_ns,0.055079
apec,max_delays_ns,37.142
apec,period_ns,7.142
apec,power_mw,327.942
apec,setup_slack_ns,0.105137
apec,synth_cells,24210
apec,timed_endpoints,23086
apec,wire_length_um,1.9398e+06
apec_channel,bench_residual_latency_cycles,17
apec_channel,bench_sample_cycles,80
apec_channel,bench_update_cycles,640
apec_channel,cell_area_um2,870899
apec_channel,core_area_um2,1.69327e+06
apec_channel,die_area_um2,1.75081e+06
apec_channel,excepted_endpoints,182
apec_channel,exceptions,6
apec_channel,hold_slack_ns,0.049192
apec_channel,multicycles,3
apec_channel,period_ns,7.142
apec_channel,power_mw,74.1389
apec_channel,setup_slack_ns,0.021098
apec_channel,synth_cells,49524
apec_channel,timed_endpoints,24052
apec_channel,wire_length_um,2.20765e+06
