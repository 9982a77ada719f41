name,figure,value
demod_ant,bench_fft_cycles,5186
demod_ant,bench_gather_round_trip_cycles,9
demod_ant,cell_area_um2,185709
demod_ant,core_area_um2,1.37621e+06
demod_ant,die_area_um2,1.39449e+06
demod_ant,excepted_endpoints,0
demod_ant,exceptions,3
demod_ant,hold_slack_ns,0.123974
demod_ant,period_ns,9.523
demod_ant,power_mw,8.99228
demod_ant,setup_slack_ns,0.942453
demod_ant,synth_cells,10231
demod_ant,timed_endpoints,9344
demod_ant,wire_length_um,669101
