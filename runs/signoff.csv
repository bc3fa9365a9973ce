name,figure,value
atrium,bench_burst_end_ns,98491.5
atrium,bench_burst_start_ns,39596.4
atrium,bench_cycles,14588
atrium,bench_link_cycles_per_record,4
atrium,bench_passes_per_window,4
atrium,cell_area_um2,1.87865e+06
atrium,core_area_um2,5.00757e+06
atrium,die_area_um2,8.988e+06
atrium,excepted_endpoints,310100
atrium,exceptions,31
atrium,hold_slack_ns,0.0784
atrium,max_delays_ns,48.696
atrium,period_ns,8.696
atrium,power_mw,67.122
atrium,setup_slack_ns,0.286973
atrium,synth_cells,88822
atrium,timed_endpoints,152936
atrium,wire_length_um,6.26362e+06
