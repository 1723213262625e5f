name,figure,value
csc,bench_active_start_ns,53105
csc,bench_search_cycles,2066
csc,bench_standby_start_ns,5277
csc,bench_strobe_to_word_cycles,5
csc,cell_area_um2,923595
csc,core_area_um2,2.66141e+06
csc,die_area_um2,2.73411e+06
csc,excepted_endpoints,4609
csc,exceptions,21
csc,hold_slack_ns,0.046239
csc,max_delays_ns,8
csc,period_ns,8.695
csc,power_mw,12.9988
csc,setup_slack_ns,0.089881
csc,synth_cells,41171
csc,timed_endpoints,38711
csc,wire_length_um,3.24178e+06
