name,figure,value
corr_channel,bench_photon_rate_mcps,8.333
corr_channel,bench_window_latency_cycles,312
corr_channel,cell_area_um2,641759
corr_channel,core_area_um2,1.69245e+06
corr_channel,die_area_um2,1.70946e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,2
corr_channel,hold_slack_ns,0.046995
corr_channel,period_ns,7.5
corr_channel,power_mw,28.137
corr_channel,setup_slack_ns,1.07715
corr_channel,synth_cells,21695
corr_channel,timed_endpoints,32068
corr_channel,wire_length_um,1.73611e+06
