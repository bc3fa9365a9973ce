name,figure,value
atrium,bench_burst_end_ns,98491.5
atrium,bench_burst_start_ns,39596.4
atrium,bench_cycles,14588
atrium,bench_link_cycles_per_record,4
atrium,bench_passes_per_window,4
atrium,cell_area_um2,1.68207e+06
atrium,core_area_um2,5.00757e+06
atrium,die_area_um2,8.988e+06
atrium,excepted_endpoints,58548
atrium,exceptions,24
atrium,hold_slack_ns,0.080693
atrium,max_delays_ns,48.696
atrium,period_ns,8.696
atrium,power_mw,110.539
atrium,setup_slack_ns,1.01113
atrium,synth_cells,81033
atrium,timed_endpoints,138593
atrium,wire_length_um,5.44944e+06
atrium-eco,bench_burst_end_ns,98491.5
atrium-eco,bench_burst_start_ns,39596.4
atrium-eco,bench_cycles,14588
atrium-eco,bench_link_cycles_per_record,4
atrium-eco,bench_passes_per_window,4
atrium-eco,cell_area_um2,1.68207e+06
atrium-eco,core_area_um2,5.00757e+06
atrium-eco,die_area_um2,8.988e+06
atrium-eco,excepted_endpoints,58548
atrium-eco,exceptions,24
atrium-eco,hold_slack_ns,0.080751
atrium-eco,max_delays_ns,48.696
atrium-eco,period_ns,8.696
atrium-eco,power_mw,110.546
atrium-eco,setup_slack_ns,1.0113
atrium-eco,synth_cells,80813
atrium-eco,timed_endpoints,138599
atrium-eco,wire_length_um,5.45881e+06
