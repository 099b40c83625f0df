name,figure,value
gardant_rx,bench_burst_cycles,4228
gardant_rx,bench_idle_end_ns,30331
gardant_rx,bench_idle_start_ns,6523
gardant_rx,bench_latency_cycles,35264
gardant_rx,bench_load_end_ns,70944
gardant_rx,bench_load_start_ns,47136
gardant_rx,cell_area_um2,1.63665e+06
gardant_rx,core_area_um2,7.03449e+06
gardant_rx,die_area_um2,7.15131e+06
gardant_rx,excepted_endpoints,13545
gardant_rx,exceptions,22
gardant_rx,hold_slack_ns,0.054891
gardant_rx,max_delays_ns,9.92
gardant_rx,period_ns,9.92
gardant_rx,power_mw,74.7405
gardant_rx,setup_slack_ns,1.04958
gardant_rx,synth_cells,89199
gardant_rx,timed_endpoints,65475
gardant_rx,wire_length_um,6.82577e+06
gardant_rx-eco,bench_burst_cycles,4228
gardant_rx-eco,bench_idle_end_ns,30331
gardant_rx-eco,bench_idle_start_ns,6523
gardant_rx-eco,bench_latency_cycles,35264
gardant_rx-eco,bench_load_end_ns,70944
gardant_rx-eco,bench_load_start_ns,47136
gardant_rx-eco,cell_area_um2,1.63709e+06
gardant_rx-eco,core_area_um2,7.03449e+06
gardant_rx-eco,die_area_um2,7.15131e+06
gardant_rx-eco,excepted_endpoints,13545
gardant_rx-eco,exceptions,22
gardant_rx-eco,hold_slack_ns,0.054891
gardant_rx-eco,max_delays_ns,9.92
gardant_rx-eco,period_ns,9.92
gardant_rx-eco,power_mw,74.7848
gardant_rx-eco,setup_slack_ns,1.05059
gardant_rx-eco,synth_cells,89753
gardant_rx-eco,timed_endpoints,65475
gardant_rx-eco,wire_length_um,6.83284e+06
gardant_rx-metal,bench_burst_cycles,4228
gardant_rx-metal,bench_idle_end_ns,30331
gardant_rx-metal,bench_idle_start_ns,6523
gardant_rx-metal,bench_latency_cycles,35264
gardant_rx-metal,bench_load_end_ns,70944
gardant_rx-metal,bench_load_start_ns,47136
gardant_rx-metal,cell_area_um2,1.63665e+06
gardant_rx-metal,core_area_um2,7.03449e+06
gardant_rx-metal,die_area_um2,7.15131e+06
gardant_rx-metal,excepted_endpoints,13545
gardant_rx-metal,exceptions,22
gardant_rx-metal,hold_slack_ns,0.054891
gardant_rx-metal,max_delays_ns,9.92
gardant_rx-metal,period_ns,9.92
gardant_rx-metal,power_mw,74.7821
gardant_rx-metal,setup_slack_ns,1.05073
gardant_rx-metal,synth_cells,89753
gardant_rx-metal,timed_endpoints,65475
gardant_rx-metal,wire_length_um,6.82891e+06
