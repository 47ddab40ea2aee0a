name,figure,value
acq_slice,bench_cycles,203073
acq_slice,bench_sample_rate_msps,16.3681
acq_slice,cell_area_um2,5710.9
acq_slice,core_area_um2,28291.4
acq_slice,die_area_um2,28658
acq_slice,excepted_endpoints,354
acq_slice,exceptions,10
acq_slice,hold_slack_ns,0.011218
acq_slice,max_delays_ns,0.9546
acq_slice,period_ns,0.9546
acq_slice,power_mw,40.843
acq_slice,setup_slack_ns,0.034367
acq_slice,synth_cells,30081
acq_slice,timed_endpoints,30974
acq_slice,wire_length_um,170662
lindyhop_acq,bench_cycles,203073
lindyhop_acq,bench_sample_rate_msps,16.3681
lindyhop_acq,cell_area_um2,756.002
lindyhop_acq,core_area_um2,264409
lindyhop_acq,die_area_um2,264409
lindyhop_acq,excepted_endpoints,894
lindyhop_acq,exceptions,21
lindyhop_acq,hold_slack_ns,0.022649
lindyhop_acq,max_delays_ns,16.4546
lindyhop_acq,period_ns,10
lindyhop_acq,power_mw,246.93
lindyhop_acq,setup_slack_ns,0.048174
lindyhop_acq,synth_cells,3251
lindyhop_acq,timed_endpoints,4048
lindyhop_acq,wire_length_um,90568.4
