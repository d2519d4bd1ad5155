name,figure,value
task_manager,bench_banks,6
task_manager,bench_cycles,11206
task_manager,bench_decrement_latency_cycles,6
task_manager,bench_decrements_per_cycle,3.072
task_manager,bench_dispatches_per_cycle,0.768
task_manager,cell_area_um2,21413.2
task_manager,core_area_um2,52837.9
task_manager,decrement_rate_per_target,1.024
task_manager,die_area_um2,53897
task_manager,dispatch_rate_per_target,1.024
task_manager,excepted_endpoints,914
task_manager,exceptions,16
task_manager,hold_slack_ns,0.001108
task_manager,max_delays_ns,16.176
task_manager,period_ns,1.176
task_manager,power_mw,167.911
task_manager,setup_slack_ns,-0.023344
task_manager,synth_cells,114675
task_manager,timed_endpoints,98595
task_manager,wire_length_um,1.42591e+06
