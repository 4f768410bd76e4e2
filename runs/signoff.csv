name,figure,value
kingpost,bench_slot_cycles,62199
kingpost,bench_window_end_ns,2.70599e+06
kingpost,bench_window_start_ns,681232
kingpost,cell_area_um2,699388
kingpost,core_area_um2,2.87647e+06
kingpost,die_area_um2,2.92907e+06
kingpost,excepted_endpoints,708
kingpost,exceptions,7
kingpost,hold_slack_ns,0.092667
kingpost,max_delays_ns,8.695
kingpost,multicycles,3
kingpost,period_ns,8.695
kingpost,power_mw,19.7562
kingpost,setup_slack_ns,1.92538
kingpost,synth_cells,28584
kingpost,timed_endpoints,38580
kingpost,wire_length_um,2.733e+06
kingpost_140,bench_slot_cycles,62199
kingpost_140,bench_window_end_ns,2.22268e+06
kingpost_140,bench_window_start_ns,559558
kingpost_140,cell_area_um2,699388
kingpost_140,core_area_um2,2.87647e+06
kingpost_140,die_area_um2,2.92907e+06
kingpost_140,excepted_endpoints,708
kingpost_140,exceptions,7
kingpost_140,hold_slack_ns,0.092667
kingpost_140,max_delays_ns,7.142
kingpost_140,multicycles,3
kingpost_140,period_ns,7.142
kingpost_140,power_mw,24.0394
kingpost_140,setup_slack_ns,0.372375
kingpost_140,synth_cells,28584
kingpost_140,timed_endpoints,38580
kingpost_140,wire_length_um,2.733e+06
kingpost_eco,bench_slot_cycles,62196
kingpost_eco,bench_window_end_ns,2.70599e+06
kingpost_eco,bench_window_start_ns,681232
kingpost_eco,cell_area_um2,668663
kingpost_eco,core_area_um2,2.87647e+06
kingpost_eco,die_area_um2,2.92907e+06
kingpost_eco,excepted_endpoints,4
kingpost_eco,exceptions,5
kingpost_eco,hold_slack_ns,0.092515
kingpost_eco,max_delays_ns,8.695
kingpost_eco,period_ns,8.695
kingpost_eco,power_mw,18.2083
kingpost_eco,setup_slack_ns,1.09645
kingpost_eco,synth_cells,28294
kingpost_eco,timed_endpoints,38381
kingpost_eco,wire_length_um,2.60518e+06
