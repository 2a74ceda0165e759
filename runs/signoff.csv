name,figure,value
vdec,bench_line_cycles,4480
vdec,cell_area_um2,281100
vdec,core_area_um2,6.87258e+06
vdec,die_area_um2,6.90338e+06
vdec,excepted_endpoints,362
vdec,exceptions,16
vdec,hold_slack_ns,0.128009
vdec,max_delays_ns,6.6138
vdec,period_ns,6.6138
vdec,power_mw,139.317
vdec,setup_slack_ns,0.72947
vdec,synth_cells,7226
vdec,timed_endpoints,14125
vdec,wire_length_um,1.25846e+06
vdec_channel,bench_line_cycles,4480
vdec_channel,cell_area_um2,511000
vdec_channel,core_area_um2,1.27675e+06
vdec_channel,die_area_um2,1.28618e+06
vdec_channel,excepted_endpoints,0
vdec_channel,exceptions,4
vdec_channel,hold_slack_ns,0.074649
vdec_channel,period_ns,6.6138
vdec_channel,power_mw,31.7661
vdec_channel,setup_slack_ns,0.253864
vdec_channel,synth_cells,25830
vdec_channel,timed_endpoints,23339
vdec_channel,wire_length_um,1.43106e+06
