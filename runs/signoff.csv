name,figure,value
acq_slice,bench_cycles,203073
acq_slice,bench_sample_rate_msps,16.3681
acq_slice,cell_area_um2,6515.03
acq_slice,core_area_um2,29898.1
acq_slice,die_area_um2,30275.1
acq_slice,excepted_endpoints,354
acq_slice,exceptions,10
acq_slice,hold_slack_ns,0.008003
acq_slice,max_delays_ns,0.9546
acq_slice,period_ns,0.9546
acq_slice,power_mw,41.8048
acq_slice,setup_slack_ns,0.033899
acq_slice,synth_cells,39678
acq_slice,timed_endpoints,30142
acq_slice,wire_length_um,199637
lindyhop_acq,bench_cycles,203073
lindyhop_acq,bench_sample_rate_msps,16.3681
lindyhop_acq,cell_area_um2,677.372
lindyhop_acq,core_area_um2,273082
lindyhop_acq,die_area_um2,273082
lindyhop_acq,excepted_endpoints,1224
lindyhop_acq,exceptions,22
lindyhop_acq,hold_slack_ns,0.003701
lindyhop_acq,max_delays_ns,16.4546
lindyhop_acq,period_ns,10
lindyhop_acq,power_mw,252.734
lindyhop_acq,setup_slack_ns,0.04108
lindyhop_acq,synth_cells,3375
lindyhop_acq,timed_endpoints,4046
lindyhop_acq,wire_length_um,90610.9
