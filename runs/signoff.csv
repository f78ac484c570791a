name,figure,value
bignay_ltm,bench_frame_end_cycles,19275
bignay_ltm,bench_latency_cycles,16
bignay_ltm,bench_pixels_per_clock,1
bignay_ltm,bench_power_end_ns,1.02444e+06
bignay_ltm,bench_power_start_ns,664413
bignay_ltm,cell_area_um2,1.30691e+06
bignay_ltm,core_area_um2,9.16685e+06
bignay_ltm,die_area_um2,9.744e+06
bignay_ltm,excepted_endpoints,17754
bignay_ltm,exceptions,12
bignay_ltm,hold_slack_ns,0.050871
bignay_ltm,max_delays_ns,7.212
bignay_ltm,period_ns,7.212
bignay_ltm,power_mw,431.962
bignay_ltm,setup_slack_ns,0.107154
bignay_ltm,synth_cells,47743
bignay_ltm,timed_endpoints,101248
bignay_ltm,wire_length_um,4.71806e+06
ltm_channel,bench_frame_end_cycles,19275
ltm_channel,bench_latency_cycles,16
ltm_channel,bench_pixels_per_clock,1
ltm_channel,bench_power_end_ns,1.02444e+06
ltm_channel,bench_power_start_ns,664413
ltm_channel,cell_area_um2,445785
ltm_channel,core_area_um2,1.38551e+06
ltm_channel,die_area_um2,1.444e+06
ltm_channel,excepted_endpoints,16648
ltm_channel,exceptions,7
ltm_channel,hold_slack_ns,0.01382
ltm_channel,max_delays_ns,7.212
ltm_channel,period_ns,7.212
ltm_channel,power_mw,72.8718
ltm_channel,setup_slack_ns,0.047465
ltm_channel,synth_cells,25559
ltm_channel,timed_endpoints,30970
ltm_channel,wire_length_um,1.29085e+06
