name,figure,value
xs_coder,bench_input_stall_cycles,0
xs_coder,bench_search_cycles,793
xs_coder,bench_turnaround_cycles,2832
xs_coder,cell_area_um2,1.20073e+06
xs_coder,core_area_um2,3.65901e+06
xs_coder,die_area_um2,3.74274e+06
xs_coder,die_aspect_ratio,1.29354
xs_coder,excepted_endpoints,13060
xs_coder,exceptions,17
xs_coder,hold_slack_ns,0.050329
xs_coder,max_delays_ns,8
xs_coder,period_ns,8.333
xs_coder,power_mw,58.3339
xs_coder,setup_slack_ns,0.189616
xs_coder,synth_cells,56829
xs_coder,timed_endpoints,49429
xs_coder,wire_length_um,4.91747e+06
xs_coder_b0,bench_input_stall_cycles,0
xs_coder_b0,bench_search_cycles,793
xs_coder_b0,bench_turnaround_cycles,2832
xs_coder_b0,cell_area_um2,1.20073e+06
xs_coder_b0,core_area_um2,3.65901e+06
xs_coder_b0,die_area_um2,3.74274e+06
xs_coder_b0,die_aspect_ratio,1.29354
xs_coder_b0,excepted_endpoints,13079
xs_coder_b0,exceptions,17
xs_coder_b0,hold_slack_ns,0.050329
xs_coder_b0,max_delays_ns,8
xs_coder_b0,period_ns,8.333
xs_coder_b0,power_mw,58.3569
xs_coder_b0,setup_slack_ns,0.188428
xs_coder_b0,synth_cells,57154
xs_coder_b0,timed_endpoints,49464
xs_coder_b0,wire_length_um,4.9257e+06
