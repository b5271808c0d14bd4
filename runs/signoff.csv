name,figure,value
corr_channel,bench_photon_rate_mcps,5.208
corr_channel,bench_window_latency_cycles,333
corr_channel,cell_area_um2,488012
corr_channel,core_area_um2,1.35835e+06
corr_channel,die_area_um2,1.37405e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,2
corr_channel,hold_slack_ns,0.032736
corr_channel,period_ns,7.5
corr_channel,power_mw,25.4956
corr_channel,setup_slack_ns,1.16371
corr_channel,synth_cells,16861
corr_channel,timed_endpoints,25456
corr_channel,wire_length_um,1.34423e+06
corr_channel_p8,bench_double_close_latency_cycles,342
corr_channel_p8,bench_photon_rate_mcps,8.333
corr_channel_p8,bench_window_latency_cycles,333
corr_channel_p8,cell_area_um2,646447
corr_channel_p8,core_area_um2,1.66726e+06
corr_channel_p8,die_area_um2,1.6845e+06
corr_channel_p8,excepted_endpoints,0
corr_channel_p8,exceptions,2
corr_channel_p8,hold_slack_ns,0.080515
corr_channel_p8,period_ns,7.5
corr_channel_p8,power_mw,28.2341
corr_channel_p8,setup_slack_ns,1.01153
corr_channel_p8,synth_cells,21695
corr_channel_p8,timed_endpoints,32068
corr_channel_p8,wire_length_um,1.81704e+06
corr_channel_p8lp,bench_double_close_latency_cycles,342
corr_channel_p8lp,bench_photon_rate_mcps,8.333
corr_channel_p8lp,bench_window_latency_cycles,333
corr_channel_p8lp,cell_area_um2,649125
corr_channel_p8lp,core_area_um2,1.66726e+06
corr_channel_p8lp,die_area_um2,1.6845e+06
corr_channel_p8lp,excepted_endpoints,0
corr_channel_p8lp,exceptions,2
corr_channel_p8lp,hold_slack_ns,0.085791
corr_channel_p8lp,period_ns,7.5
corr_channel_p8lp,power_mw,57.5905
corr_channel_p8lp,setup_slack_ns,1.13825
corr_channel_p8lp,synth_cells,22201
corr_channel_p8lp,timed_endpoints,31830
corr_channel_p8lp,wire_length_um,1.86266e+06
coruh_corr,bench_photon_rate_mcps,5.208
coruh_corr,bench_window_latency_cycles,333
coruh_corr,cell_area_um2,562528
coruh_corr,core_area_um2,7.49347e+06
coruh_corr,die_area_um2,7.71193e+06
coruh_corr,excepted_endpoints,358
coruh_corr,exceptions,10
coruh_corr,hold_slack_ns,0.108835
coruh_corr,max_delays_ns,7.5
coruh_corr,period_ns,7.5
coruh_corr,power_mw,124.619
coruh_corr,setup_slack_ns,0.942804
coruh_corr,synth_cells,17582
coruh_corr,timed_endpoints,26513
coruh_corr,wire_length_um,2.52946e+06
coruh_corr_eco1,bench_double_close_latency_cycles,342
coruh_corr_eco1,bench_photon_rate_mcps,5.208
coruh_corr_eco1,bench_window_latency_cycles,333
coruh_corr_eco1,cell_area_um2,566924
coruh_corr_eco1,core_area_um2,7.49347e+06
coruh_corr_eco1,die_area_um2,7.71193e+06
coruh_corr_eco1,eco_cells_over,-634
coruh_corr_eco1,excepted_endpoints,358
coruh_corr_eco1,exceptions,10
coruh_corr_eco1,hold_slack_ns,0.107471
coruh_corr_eco1,max_delays_ns,7.5
coruh_corr_eco1,period_ns,7.5
coruh_corr_eco1,power_mw,124.634
coruh_corr_eco1,setup_slack_ns,0.941186
coruh_corr_eco1,synth_cells,18132
coruh_corr_eco1,timed_endpoints,26513
coruh_corr_eco1,wire_length_um,2.56239e+06
coruh_corr_p8,bench_double_close_latency_cycles,342
coruh_corr_p8,bench_photon_rate_mcps,8.333
coruh_corr_p8,bench_window_latency_cycles,333
coruh_corr_p8,cell_area_um2,580038
coruh_corr_p8,core_area_um2,8.91779e+06
coruh_corr_p8,die_area_um2,9.15594e+06
coruh_corr_p8,excepted_endpoints,358
coruh_corr_p8,exceptions,10
coruh_corr_p8,hold_slack_ns,0.088059
coruh_corr_p8,max_delays_ns,7.5
coruh_corr_p8,period_ns,7.5
coruh_corr_p8,power_mw,136.245
coruh_corr_p8,setup_slack_ns,1.01306
coruh_corr_p8,synth_cells,18083
coruh_corr_p8,timed_endpoints,26513
coruh_corr_p8,wire_length_um,3.0206e+06
coruh_corr_p8_eco2,bench_double_close_latency_cycles,342
coruh_corr_p8_eco2,bench_photon_rate_mcps,8.333
coruh_corr_p8_eco2,bench_window_latency_cycles,333
coruh_corr_p8_eco2,cell_area_um2,580038
coruh_corr_p8_eco2,core_area_um2,8.91779e+06
coruh_corr_p8_eco2,die_area_um2,9.15594e+06
coruh_corr_p8_eco2,excepted_endpoints,358
coruh_corr_p8_eco2,exceptions,10
coruh_corr_p8_eco2,hold_slack_ns,0.088118
coruh_corr_p8_eco2,max_delays_ns,7.5
coruh_corr_p8_eco2,period_ns,7.5
coruh_corr_p8_eco2,power_mw,136.254
coruh_corr_p8_eco2,setup_slack_ns,1.01306
coruh_corr_p8_eco2,synth_cells,18108
coruh_corr_p8_eco2,timed_endpoints,26516
coruh_corr_p8_eco2,wire_length_um,3.02324e+06
coruh_corr_p8lp,bench_double_close_latency_cycles,342
coruh_corr_p8lp,bench_photon_rate_mcps,8.333
coruh_corr_p8lp,bench_window_latency_cycles,333
coruh_corr_p8lp,cell_area_um2,575591
coruh_corr_p8lp,core_area_um2,8.91779e+06
coruh_corr_p8lp,die_area_um2,9.15594e+06
coruh_corr_p8lp,excepted_endpoints,358
coruh_corr_p8lp,exceptions,10
coruh_corr_p8lp,hold_slack_ns,0.087527
coruh_corr_p8lp,max_delays_ns,7.5
coruh_corr_p8lp,period_ns,7.5
coruh_corr_p8lp,power_mw,250.7
coruh_corr_p8lp,setup_slack_ns,1.02119
coruh_corr_p8lp,synth_cells,18119
coruh_corr_p8lp,timed_endpoints,26517
coruh_corr_p8lp,wire_length_um,3.12595e+06
