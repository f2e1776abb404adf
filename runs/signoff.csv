name,figure,value
xs_coder,bench_input_stall_cycles,0
xs_coder,bench_search_cycles,793
xs_coder,bench_turnaround_cycles,2832
xs_coder,cell_area_um2,1.25284e+06
xs_coder,core_area_um2,3.77152e+06
xs_coder,die_area_um2,3.85652e+06
xs_coder,excepted_endpoints,23024
xs_coder,exceptions,15
xs_coder,hold_slack_ns,-1.30394
xs_coder,max_delays_ns,8
xs_coder,period_ns,8.333
xs_coder,power_mw,61.3234
xs_coder,setup_slack_ns,-10.6919
xs_coder,synth_cells,59217
xs_coder,timed_endpoints,51776
xs_coder,wire_length_um,9.32716e+06
