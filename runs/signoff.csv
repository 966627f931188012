name,figure,value
zrop,bench_color_stop_notices_max,14
zrop,bench_color_stop_results_max,18
zrop,bench_cycles,4008
zrop,bench_hold_max_in_flight,256
zrop,bench_max_in_flight,149
zrop,bench_overdraw_samples_per_cycle,1.794
zrop,bench_raster_samples_per_cycle,8
zrop,bench_retire_latency_max,2
zrop,bench_same_bank_samples_per_cycle,4.963
zrop,bench_samples_per_cycle,8
zrop,cell_area_um2,12113.9
zrop,core_area_um2,31539.5
zrop,core_aspect,1.6
zrop,die_area_um2,33135.1
zrop,excepted_endpoints,12
zrop,exceptions,8
zrop,gsamples_per_s,8.80088
zrop,hold_slack_ns,0.00924
zrop,logic_power_mw,25.1348
zrop,max_delays_ns,5.4545
zrop,period_ns,0.909
zrop,power_mw,217.635
zrop,setup_slack_ns,0.010501
zrop,synth_cells,61191
zrop,timed_endpoints,99739
zrop,wire_length_um,776704
zrop_eco,bench_color_stop_notices_max,14
zrop_eco,bench_color_stop_results_max,18
zrop_eco,bench_cycles,4008
zrop_eco,bench_hold_max_in_flight,256
zrop_eco,bench_max_in_flight,149
zrop_eco,bench_overdraw_samples_per_cycle,1.794
zrop_eco,bench_raster_samples_per_cycle,8
zrop_eco,bench_retire_latency_max,2
zrop_eco,bench_same_bank_samples_per_cycle,4.963
zrop_eco,bench_samples_per_cycle,8
zrop_eco,cell_area_um2,12113.3
zrop_eco,cells_changed,150
zrop_eco,core_area_um2,31539.5
zrop_eco,core_aspect,1.6
zrop_eco,die_area_um2,33135.1
zrop_eco,excepted_endpoints,12
zrop_eco,exceptions,8
zrop_eco,gsamples_per_s,9.20598
zrop_eco,gsamples_per_s_raised,9.20598
zrop_eco,hold_slack_ns,0.009239
zrop_eco,logic_power_mw,26.3011
zrop_eco,max_delays_ns,5.4345
zrop_eco,period_ns,0.869
zrop_eco,power_mw,224.861
zrop_eco,setup_slack_ns,0.012724
zrop_eco,synth_cells,61191
zrop_eco,timed_endpoints,99739
zrop_eco,wire_length_um,776720
