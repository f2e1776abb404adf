name,figure,value
xs_coder,bench_input_stall_cycles,0
xs_coder,bench_search_cycles,793
xs_coder,bench_turnaround_cycles,2832
xs_coder,cell_area_um2,1.18693e+06
xs_coder,core_area_um2,3.65901e+06
xs_coder,die_area_um2,3.74274e+06
xs_coder,die_aspect_ratio,1.29354
xs_coder,excepted_endpoints,13058
xs_coder,exceptions,17
xs_coder,hold_slack_ns,0.047557
xs_coder,max_delays_ns,8
xs_coder,period_ns,8.333
xs_coder,power_mw,43.3298
xs_coder,setup_slack_ns,0.134667
xs_coder,synth_cells,55804
xs_coder,timed_endpoints,49443
xs_coder,wire_length_um,4.89561e+06
xs_coder_b0,bench_input_stall_cycles,0
xs_coder_b0,bench_search_cycles,793
xs_coder_b0,bench_turnaround_cycles,2832
xs_coder_b0,cell_area_um2,1.18693e+06
xs_coder_b0,core_area_um2,3.65901e+06
xs_coder_b0,die_area_um2,3.74274e+06
xs_coder_b0,die_aspect_ratio,1.29354
xs_coder_b0,excepted_endpoints,13077
xs_coder_b0,exceptions,17
xs_coder_b0,hold_slack_ns,0.047583
xs_coder_b0,max_delays_ns,8
xs_coder_b0,period_ns,8.333
xs_coder_b0,power_mw,43.3445
xs_coder_b0,setup_slack_ns,0.134651
xs_coder_b0,synth_cells,56095
xs_coder_b0,timed_endpoints,49478
xs_coder_b0,wire_length_um,4.90456e+06
