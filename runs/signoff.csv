name,figure,value
acq_slice,bench_cycles,203073
acq_slice,bench_sample_rate_msps,16.3681
acq_slice,cell_area_um2,6445.58
acq_slice,core_area_um2,29898.1
acq_slice,die_area_um2,30275.1
acq_slice,excepted_endpoints,354
acq_slice,exceptions,10
acq_slice,hold_slack_ns,0.010008
acq_slice,max_delays_ns,0.9546
acq_slice,period_ns,0.9546
acq_slice,power_mw,64.354
acq_slice,setup_slack_ns,0.0356
acq_slice,synth_cells,39781
acq_slice,timed_endpoints,30126
acq_slice,wire_length_um,198628
