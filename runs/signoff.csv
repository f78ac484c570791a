name,figure,value
ltm_channel,bench_frame_end_cycles,19275
ltm_channel,bench_latency_cycles,16
ltm_channel,bench_pixels_per_clock,1
ltm_channel,bench_power_end_ns,1.02444e+06
ltm_channel,bench_power_start_ns,664413
ltm_channel,cell_area_um2,445092
ltm_channel,core_area_um2,1.38551e+06
ltm_channel,die_area_um2,1.444e+06
ltm_channel,excepted_endpoints,16648
ltm_channel,exceptions,7
ltm_channel,hold_slack_ns,0.011286
ltm_channel,max_delays_ns,7.212
ltm_channel,period_ns,7.212
ltm_channel,power_mw,72.8573
ltm_channel,setup_slack_ns,0.040369
ltm_channel,synth_cells,25559
ltm_channel,timed_endpoints,30970
ltm_channel,wire_length_um,1.29073e+06
