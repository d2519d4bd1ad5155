name,figure,value
task_manager,bench_banks,6
task_manager,bench_cycles,11209
task_manager,bench_decrement_latency_cycles,6
task_manager,bench_decrements_per_cycle,3.194
task_manager,bench_dispatches_per_cycle,0.798
task_manager,cell_area_um2,18209.3
task_manager,core_area_um2,52837.9
task_manager,decrement_rate_per_target,1.06467
task_manager,die_area_um2,53897
task_manager,dispatch_rate_per_target,1.064
task_manager,excepted_endpoints,898
task_manager,exceptions,16
task_manager,hold_slack_ns,0.005426
task_manager,max_delays_ns,16.176
task_manager,period_ns,1.176
task_manager,power_mw,165.618
task_manager,setup_slack_ns,0.008234
task_manager,synth_cells,93184
task_manager,timed_endpoints,78731
task_manager,wire_length_um,1.19719e+06
