name,figure,value
precorrector,bench_capture_pair_cycles,8928
precorrector,bench_cycles,93441
precorrector,bench_latency_cycles,7
precorrector,bench_solve_refit_cycles,17992
precorrector,cell_area_um2,17132
precorrector,core_area_um2,62134.2
precorrector,die_area_um2,64350.9
precorrector,excepted_endpoints,824
precorrector,exceptions,18
precorrector,hold_slack_ns,0.006193
precorrector,max_delays_ns,15
precorrector,period_ns,1
precorrector,power_mw,159.88
precorrector,setup_slack_ns,0.011809
precorrector,synth_cells,110868
precorrector,timed_endpoints,71243
precorrector,wire_length_um,889808
