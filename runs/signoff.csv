name,figure,value
gardant_rx,bench_burst_cycles,4228
gardant_rx,bench_idle_end_ns,30331
gardant_rx,bench_idle_start_ns,6523
gardant_rx,bench_latency_cycles,35264
gardant_rx,bench_load_end_ns,70944
gardant_rx,bench_load_start_ns,47136
gardant_rx,cell_area_um2,1.62966e+06
gardant_rx,core_area_um2,7.03449e+06
gardant_rx,die_area_um2,7.15131e+06
gardant_rx,excepted_endpoints,13545
gardant_rx,exceptions,22
gardant_rx,hold_slack_ns,0.062301
gardant_rx,max_delays_ns,9.92
gardant_rx,period_ns,9.92
gardant_rx,power_mw,73.821
gardant_rx,setup_slack_ns,1.23613
gardant_rx,synth_cells,89199
gardant_rx,timed_endpoints,65475
gardant_rx,wire_length_um,6.77587e+06
gardant_rx-eco,bench_burst_cycles,4228
gardant_rx-eco,bench_idle_end_ns,30331
gardant_rx-eco,bench_idle_start_ns,6523
gardant_rx-eco,bench_latency_cycles,35264
gardant_rx-eco,bench_load_end_ns,70944
gardant_rx-eco,bench_load_start_ns,47136
gardant_rx-eco,cell_area_um2,1.63009e+06
gardant_rx-eco,core_area_um2,7.03449e+06
gardant_rx-eco,die_area_um2,7.15131e+06
gardant_rx-eco,excepted_endpoints,13545
gardant_rx-eco,exceptions,22
gardant_rx-eco,hold_slack_ns,0.062301
gardant_rx-eco,max_delays_ns,9.92
gardant_rx-eco,period_ns,9.92
gardant_rx-eco,power_mw,73.8629
gardant_rx-eco,setup_slack_ns,1.2361
gardant_rx-eco,synth_cells,89753
gardant_rx-eco,timed_endpoints,65475
gardant_rx-eco,wire_length_um,6.78285e+06
gardant_rx-metal,bench_burst_cycles,4228
gardant_rx-metal,bench_idle_end_ns,30331
gardant_rx-metal,bench_idle_start_ns,6523
gardant_rx-metal,bench_latency_cycles,35264
gardant_rx-metal,bench_load_end_ns,70944
gardant_rx-metal,bench_load_start_ns,47136
gardant_rx-metal,cell_area_um2,1.62966e+06
gardant_rx-metal,core_area_um2,7.03449e+06
gardant_rx-metal,die_area_um2,7.15131e+06
gardant_rx-metal,excepted_endpoints,13545
gardant_rx-metal,exceptions,22
gardant_rx-metal,hold_slack_ns,0.062301
gardant_rx-metal,max_delays_ns,9.92
gardant_rx-metal,period_ns,9.92
gardant_rx-metal,power_mw,73.8614
gardant_rx-metal,setup_slack_ns,1.23605
gardant_rx-metal,synth_cells,89753
gardant_rx-metal,timed_endpoints,65475
gardant_rx-metal,wire_length_um,6.77898e+06
