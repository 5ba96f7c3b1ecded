name,figure,value
slc,bench_cycles_per_crossing,3
slc,bench_latency_cycles,8
slc,bench_stream_end_ns,1.04794e+06
slc,bench_stream_start_ns,1.04032e+06
slc,cell_area_um2,603116
slc,core_area_um2,3.90153e+06
slc,die_area_um2,3.93527e+06
slc,excepted_endpoints,932
slc,exceptions,16
slc,hold_slack_ns,0.051788
slc,latency_spread_cycles,0
slc,max_delays_ns,8
slc,period_ns,8.3167
slc,power_mw,63.2676
slc,setup_slack_ns,0.066853
slc,synth_cells,35862
slc,timed_endpoints,13822
slc,wire_length_um,4.1731e+06
