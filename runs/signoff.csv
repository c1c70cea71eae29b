name,figure,value
precorrector,bench_capture_pair_cycles,8928
precorrector,bench_cycles,93377
precorrector,bench_latency_cycles,7
precorrector,bench_solve_refit_cycles,17928
precorrector,cell_area_um2,17201.7
precorrector,core_area_um2,62134.2
precorrector,die_area_um2,64350.9
precorrector,excepted_endpoints,824
precorrector,exceptions,18
precorrector,hold_slack_ns,0.001541
precorrector,max_delays_ns,15
precorrector,period_ns,1
precorrector,power_mw,160.004
precorrector,setup_slack_ns,0.023763
precorrector,synth_cells,111241
precorrector,timed_endpoints,71322
precorrector,wire_length_um,881444
