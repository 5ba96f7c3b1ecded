name,figure,value
slc,bench_cycles_per_crossing,3
slc,bench_latency_cycles,8
slc,bench_stream_end_ns,1.04794e+06
slc,bench_stream_start_ns,1.04032e+06
slc,cell_area_um2,587283
slc,core_area_um2,3.90153e+06
slc,die_area_um2,3.93527e+06
slc,excepted_endpoints,930
slc,exceptions,16
slc,hold_slack_ns,0.058278
slc,latency_spread_cycles,0
slc,max_delays_ns,8
slc,period_ns,8.3167
slc,power_mw,51.9959
slc,setup_slack_ns,0.124655
slc,synth_cells,35799
slc,timed_endpoints,13831
slc,wire_length_um,4.14843e+06
slc_eco,bench_cycles_per_crossing,3
slc_eco,bench_latency_cycles,8
slc_eco,bench_stream_end_ns,1.04794e+06
slc_eco,bench_stream_start_ns,1.04032e+06
slc_eco,cell_area_um2,589147
slc_eco,core_area_um2,3.90153e+06
slc_eco,die_area_um2,3.93527e+06
slc_eco,eco_disturbance,545
slc_eco,excepted_endpoints,930
slc_eco,exceptions,16
slc_eco,hold_slack_ns,0.065107
slc_eco,latency_spread_cycles,0
slc_eco,max_delays_ns,8
slc_eco,period_ns,8.3167
slc_eco,power_mw,53.2286
slc_eco,setup_slack_ns,0.048631
slc_eco,synth_cells,35799
slc_eco,timed_endpoints,13831
slc_eco,wire_length_um,4.2647e+06
slc_frame,bench_cycles_per_crossing,3
slc_frame,bench_latency_cycles,8
slc_frame,bench_stream_end_ns,1.04794e+06
slc_frame,bench_stream_start_ns,1.04032e+06
slc_frame,cell_area_um2,589147
slc_frame,core_area_um2,3.90153e+06
slc_frame,die_area_um2,3.93527e+06
slc_frame,excepted_endpoints,930
slc_frame,exceptions,16
slc_frame,frame_disturbance,0
slc_frame,hold_slack_ns,0.067506
slc_frame,latency_spread_cycles,0
slc_frame,max_delays_ns,8
slc_frame,period_ns,8.3167
slc_frame,power_mw,53.2319
slc_frame,setup_slack_ns,0.048491
slc_frame,synth_cells,35751
slc_frame,timed_endpoints,13831
slc_frame,wire_length_um,4.26612e+06
