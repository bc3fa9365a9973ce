name,figure,value
atrium,bench_burst_end_ns,98491.5
atrium,bench_burst_start_ns,39596.4
atrium,bench_cycles,14588
atrium,bench_link_cycles_per_record,4
atrium,bench_passes_per_window,4
atrium,cell_area_um2,1.97095e+06
atrium,core_area_um2,5.00757e+06
atrium,die_area_um2,8.988e+06
atrium,excepted_endpoints,314082
atrium,exceptions,31
atrium,hold_slack_ns,0.037107
atrium,max_delays_ns,48.696
atrium,period_ns,8.696
atrium,power_mw,68.7441
atrium,setup_slack_ns,0.613709
atrium,synth_cells,90640
atrium,timed_endpoints,154654
atrium,wire_length_um,6.49697e+06
