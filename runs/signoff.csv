name,figure,value
demod_ant,bench_fft_cycles,5186
demod_ant,bench_gather_round_trip_cycles,9
demod_ant,cell_area_um2,186457
demod_ant,core_area_um2,1.41382e+06
demod_ant,die_area_um2,1.43235e+06
demod_ant,excepted_endpoints,0
demod_ant,exceptions,3
demod_ant,hold_slack_ns,0.134454
demod_ant,period_ns,9.523
demod_ant,power_mw,8.9495
demod_ant,setup_slack_ns,0.803889
demod_ant,synth_cells,10197
demod_ant,timed_endpoints,9344
demod_ant,wire_length_um,682286
demod_top,bench_fft_cycles,5182
demod_top,bench_full_end_ns,757129
demod_top,bench_full_start_ns,81735
demod_top,bench_gather_round_trip_cycles,9
demod_top,bench_idle_end_ns,781739
demod_top,bench_idle_start_ns,757934
demod_top,bench_tile_cycles,12
demod_top,cell_area_um2,708589
demod_top,core_area_um2,1.07971e+06
demod_top,die_area_um2,7.17389e+06
demod_top,excepted_endpoints,353
demod_top,exceptions,28
demod_top,hold_slack_ns,0.077315
demod_top,max_delays_ns,49.523
demod_top,period_ns,9.523
demod_top,power_mw,50.2041
demod_top,setup_slack_ns,0.550182
demod_top,synth_cells,25894
demod_top,timed_endpoints,35129
demod_top,wire_length_um,2.90044e+06
