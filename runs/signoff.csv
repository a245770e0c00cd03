name,figure,value
efov,bench_idle_end_ns,1.00884e+06
efov,bench_idle_start_ns,986835
efov,bench_iteration_lane_cycles,8187
efov,bench_turnaround_cycles,91
efov,bench_workload_end_ns,984835
efov,bench_workload_start_ns,482.5
efov,cell_area_um2,1.05818e+06
efov,core_area_um2,3.87499e+06
efov,die_area_um2,3.9626e+06
efov,excepted_endpoints,6708
efov,exceptions,22
efov,hold_slack_ns,0.077084
efov,max_delays_ns,71.195
efov,period_ns,8.695
efov,power_mw,29.2385
efov,setup_slack_ns,0.560894
efov,synth_cells,45903
efov,timed_endpoints,39741
efov,wire_length_um,4.4098e+06
efov_eco,bench_idle_end_ns,1.00884e+06
efov_eco,bench_idle_start_ns,986835
efov_eco,bench_iteration_lane_cycles,8187
efov_eco,bench_turnaround_cycles,91
efov_eco,bench_workload_end_ns,984835
efov_eco,bench_workload_start_ns,482.5
efov_eco,cell_area_um2,1.05949e+06
efov_eco,core_area_um2,3.87499e+06
efov_eco,die_area_um2,3.9626e+06
efov_eco,eco_changed_pct,0.509116
efov_eco,excepted_endpoints,6708
efov_eco,exceptions,22
efov_eco,hold_slack_ns,0.075961
efov_eco,max_delays_ns,71.195
efov_eco,period_ns,8.695
efov_eco,power_mw,29.7278
efov_eco,setup_slack_ns,0.243545
efov_eco,synth_cells,45903
efov_eco,timed_endpoints,39741
efov_eco,wire_length_um,4.40593e+06
