name,figure,value
vdec,bench_line_cycles,4480
vdec,cell_area_um2,299117
vdec,core_area_um2,6.68898e+06
vdec,die_area_um2,6.71698e+06
vdec,excepted_endpoints,362
vdec,exceptions,16
vdec,hold_slack_ns,0.143824
vdec,max_delays_ns,6.6138
vdec,period_ns,6.6138
vdec,power_mw,131.337
vdec,setup_slack_ns,0.51172
vdec,synth_cells,7233
vdec,timed_endpoints,14229
vdec,wire_length_um,1.31494e+06
vdec_channel,bench_line_cycles,4480
vdec_channel,cell_area_um2,517256
vdec_channel,core_area_um2,1.27471e+06
vdec_channel,die_area_um2,1.28372e+06
vdec_channel,excepted_endpoints,0
vdec_channel,exceptions,4
vdec_channel,hold_slack_ns,0.101572
vdec_channel,period_ns,6.6138
vdec_channel,power_mw,29.5657
vdec_channel,setup_slack_ns,0.496578
vdec_channel,synth_cells,26154
vdec_channel,timed_endpoints,23531
vdec_channel,wire_length_um,1.20735e+06
vdec_channel_eco1,bench_line_cycles,4480
vdec_channel_eco1,cell_area_um2,503521
vdec_channel_eco1,core_area_um2,1.27471e+06
vdec_channel_eco1,die_area_um2,1.28372e+06
vdec_channel_eco1,excepted_endpoints,0
vdec_channel_eco1,exceptions,4
vdec_channel_eco1,hold_slack_ns,0.096213
vdec_channel_eco1,period_ns,6.6138
vdec_channel_eco1,power_mw,31.4478
vdec_channel_eco1,setup_slack_ns,0.556743
vdec_channel_eco1,synth_cells,25688
vdec_channel_eco1,timed_endpoints,23357
vdec_channel_eco1,wire_length_um,1.17588e+06
vdec_eco1,bench_line_cycles,4480
vdec_eco1,cell_area_um2,285316
vdec_eco1,core_area_um2,6.68898e+06
vdec_eco1,die_area_um2,6.71698e+06
vdec_eco1,excepted_endpoints,362
vdec_eco1,exceptions,16
vdec_eco1,hold_slack_ns,0.123941
vdec_eco1,max_delays_ns,6.6138
vdec_eco1,period_ns,6.6138
vdec_eco1,power_mw,138.295
vdec_eco1,setup_slack_ns,0.265199
vdec_eco1,synth_cells,7226
vdec_eco1,timed_endpoints,14125
vdec_eco1,wire_length_um,1.30385e+06
