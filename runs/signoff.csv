name,figure,value
csc,bench_active_start_ns,53487
csc,bench_search_cycles,2066
csc,bench_standby_start_ns,5614
csc,bench_strobe_to_word_cycles,5
csc,cell_area_um2,926110
csc,core_area_um2,2.66141e+06
csc,die_area_um2,2.73411e+06
csc,excepted_endpoints,4387
csc,exceptions,21
csc,hold_slack_ns,0.049405
csc,max_delays_ns,8
csc,period_ns,8.695
csc,power_mw,12.8595
csc,setup_slack_ns,0.202887
csc,synth_cells,41239
csc,timed_endpoints,38811
csc,wire_length_um,3.16903e+06
csc_doppler,bench_active_start_ns,53105
csc_doppler,bench_search_cycles,2066
csc_doppler,bench_standby_start_ns,5277
csc_doppler,bench_strobe_to_word_cycles,5
csc_doppler,cell_area_um2,924880
csc_doppler,core_area_um2,2.66141e+06
csc_doppler,die_area_um2,2.73411e+06
csc_doppler,excepted_endpoints,4607
csc_doppler,exceptions,21
csc_doppler,hold_slack_ns,0.056713
csc_doppler,max_delays_ns,8
csc_doppler,period_ns,8.695
csc_doppler,power_mw,12.8322
csc_doppler,setup_slack_ns,0.103748
csc_doppler,synth_cells,41564
csc_doppler,timed_endpoints,38995
csc_doppler,wire_length_um,3.26003e+06
csc_fast,bench_active_start_ns,49180
csc_fast,bench_search_cycles,2066
csc_fast,bench_standby_start_ns,5166
csc_fast,bench_strobe_to_word_cycles,5
csc_fast,cell_area_um2,943062
csc_fast,core_area_um2,2.66141e+06
csc_fast,die_area_um2,2.73411e+06
csc_fast,excepted_endpoints,4387
csc_fast,exceptions,21
csc_fast,hold_slack_ns,0.033165
csc_fast,max_delays_ns,8
csc_fast,period_ns,8
csc_fast,power_mw,14.0182
csc_fast,setup_slack_ns,0.39626
csc_fast,synth_cells,41194
csc_fast,timed_endpoints,38811
csc_fast,wire_length_um,3.38213e+06
csc_metal,bench_active_start_ns,53487
csc_metal,bench_search_cycles,2066
csc_metal,bench_standby_start_ns,5614
csc_metal,bench_strobe_to_word_cycles,5
csc_metal,cell_area_um2,942570
csc_metal,core_area_um2,2.66141e+06
csc_metal,die_area_um2,2.73411e+06
csc_metal,excepted_endpoints,4611
csc_metal,exceptions,21
csc_metal,hold_slack_ns,0.056824
csc_metal,max_delays_ns,8
csc_metal,period_ns,8.695
csc_metal,power_mw,12.8444
csc_metal,setup_slack_ns,0.103464
csc_metal,synth_cells,41328
csc_metal,timed_endpoints,39007
csc_metal,wire_length_um,3.29557e+06
csc_narrow,bench_active_start_ns,53487
csc_narrow,bench_search_cycles,2066
csc_narrow,bench_standby_start_ns,5614
csc_narrow,bench_strobe_to_word_cycles,5
csc_narrow,cell_area_um2,928485
csc_narrow,core_area_um2,2.50411e+06
csc_narrow,die_area_um2,2.57474e+06
csc_narrow,excepted_endpoints,4387
csc_narrow,exceptions,21
csc_narrow,hold_slack_ns,0.018543
csc_narrow,max_delays_ns,8
csc_narrow,period_ns,8.695
csc_narrow,power_mw,13.1506
csc_narrow,setup_slack_ns,0.084622
csc_narrow,synth_cells,41239
csc_narrow,timed_endpoints,38811
csc_narrow,wire_length_um,3.34557e+06
csc_narrow_doppler,bench_active_start_ns,53105
csc_narrow_doppler,bench_search_cycles,2066
csc_narrow_doppler,bench_standby_start_ns,5277
csc_narrow_doppler,bench_strobe_to_word_cycles,5
csc_narrow_doppler,cell_area_um2,930840
csc_narrow_doppler,core_area_um2,2.50411e+06
csc_narrow_doppler,die_area_um2,2.57474e+06
csc_narrow_doppler,excepted_endpoints,4607
csc_narrow_doppler,exceptions,21
csc_narrow_doppler,hold_slack_ns,0.036932
csc_narrow_doppler,max_delays_ns,8
csc_narrow_doppler,period_ns,8.695
csc_narrow_doppler,power_mw,13.2024
csc_narrow_doppler,setup_slack_ns,0.182878
csc_narrow_doppler,synth_cells,41564
csc_narrow_doppler,timed_endpoints,38995
csc_narrow_doppler,wire_length_um,3.52267e+06
csc_spare,bench_active_start_ns,53105
csc_spare,bench_search_cycles,2066
csc_spare,bench_standby_start_ns,5277
csc_spare,bench_strobe_to_word_cycles,5
csc_spare,cell_area_um2,942570
csc_spare,core_area_um2,2.66141e+06
csc_spare,die_area_um2,2.73411e+06
csc_spare,excepted_endpoints,4607
csc_spare,exceptions,21
csc_spare,hold_slack_ns,0.056824
csc_spare,max_delays_ns,8
csc_spare,period_ns,8.695
csc_spare,power_mw,12.837
csc_spare,setup_slack_ns,0.103464
csc_spare,synth_cells,41564
csc_spare,timed_endpoints,38995
csc_spare,wire_length_um,3.28602e+06
