name,figure,value
bignay_ltm,bench_frame_end_cycles,19283
bignay_ltm,bench_latency_cycles,16
bignay_ltm,bench_pixels_per_clock,1
bignay_ltm,bench_power_end_ns,1.02449e+06
bignay_ltm,bench_power_start_ns,664470
bignay_ltm,cell_area_um2,1.3144e+06
bignay_ltm,core_area_um2,9.16685e+06
bignay_ltm,die_area_um2,9.744e+06
bignay_ltm,excepted_endpoints,3262
bignay_ltm,exceptions,15
bignay_ltm,hold_slack_ns,0.051665
bignay_ltm,max_delays_ns,7.212
bignay_ltm,period_ns,7.212
bignay_ltm,power_mw,434.549
bignay_ltm,setup_slack_ns,0.127265
bignay_ltm,synth_cells,48124
bignay_ltm,timed_endpoints,94126
bignay_ltm,wire_length_um,4.78292e+06
ltm_channel,bench_frame_end_cycles,19283
ltm_channel,bench_latency_cycles,16
ltm_channel,bench_pixels_per_clock,1
ltm_channel,bench_power_end_ns,1.02449e+06
ltm_channel,bench_power_start_ns,664470
ltm_channel,cell_area_um2,446785
ltm_channel,core_area_um2,1.38551e+06
ltm_channel,die_area_um2,1.444e+06
ltm_channel,excepted_endpoints,16678
ltm_channel,exceptions,8
ltm_channel,hold_slack_ns,0.056854
ltm_channel,max_delays_ns,7.212
ltm_channel,period_ns,7.212
ltm_channel,power_mw,73.4091
ltm_channel,setup_slack_ns,0.139322
ltm_channel,synth_cells,25797
ltm_channel,timed_endpoints,31056
ltm_channel,wire_length_um,1.29128e+06
