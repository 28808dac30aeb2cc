name,figure,value
apec_channel,bench_residual_latency_cycles,16
apec_channel,bench_sample_cycles,80
apec_channel,bench_update_cycles,640
apec_channel,cell_area_um2,878841
apec_channel,core_area_um2,1.61183e+06
apec_channel,die_area_um2,1.66798e+06
apec_channel,excepted_endpoints,0
apec_channel,exceptions,4
apec_channel,hold_slack_ns,0.03747
apec_channel,period_ns,7.142
apec_channel,power_mw,71.8553
apec_channel,setup_slack_ns,-1.09347
apec_channel,synth_cells,48970
apec_channel,timed_endpoints,23166
apec_channel,wire_length_um,2.67174e+06
