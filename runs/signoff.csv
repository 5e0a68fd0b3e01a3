name,figure,value
hsc_tile,bench_fft_cycles,5836
hsc_tile,bench_latency_cycles,4
hsc_tile,bench_lms_loop_cycles,12
hsc_tile,bench_samples_per_cycle,4
hsc_tile,cell_area_um2,4732.41
hsc_tile,core_area_um2,7533.08
hsc_tile,die_area_um2,7912.86
hsc_tile,excepted_endpoints,0
hsc_tile,exceptions,2
hsc_tile,hold_slack_ns,0.011703
hsc_tile,period_ns,0.88889
hsc_tile,power_mw,25.5061
hsc_tile,setup_slack_ns,0.007363
hsc_tile,synth_cells,36453
hsc_tile,timed_endpoints,9680
hsc_tile,wire_length_um,170165
hsc_top,bench_fft_cycles,5836
hsc_top,bench_latency_cycles,4
hsc_top,bench_lms_loop_cycles,12
hsc_top,bench_samples_per_cycle,4
hsc_top,cell_area_um2,6293.91
hsc_top,core_area_um2,85869
hsc_top,die_area_um2,87494
hsc_top,excepted_endpoints,348
hsc_top,exceptions,38
hsc_top,hold_slack_ns,0.010635
hsc_top,max_delays_ns,13.3889
hsc_top,period_ns,0.88889
hsc_top,power_mw,258.94
hsc_top,setup_slack_ns,-0.238175
hsc_top,synth_cells,33721
hsc_top,timed_endpoints,19130
hsc_top,wire_length_um,594383
