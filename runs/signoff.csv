name,figure,value
efov,bench_idle_end_ns,1.00914e+06
efov,bench_idle_start_ns,987135
efov,bench_iteration_lane_cycles,8187
efov,bench_turnaround_cycles,91
efov,bench_workload_end_ns,985135
efov,bench_workload_start_ns,482.5
efov,cell_area_um2,1.09356e+06
efov,core_area_um2,3.87499e+06
efov,die_area_um2,3.9626e+06
efov,excepted_endpoints,7096
efov,exceptions,22
efov,hold_slack_ns,0.071008
efov,max_delays_ns,71.195
efov,period_ns,8.695
efov,power_mw,30.0875
efov,setup_slack_ns,0.48645
efov,synth_cells,46167
efov,timed_endpoints,40304
efov,wire_length_um,4.50692e+06
efov_eco,bench_idle_end_ns,1.00914e+06
efov_eco,bench_idle_start_ns,987135
efov_eco,bench_iteration_lane_cycles,8187
efov_eco,bench_turnaround_cycles,91
efov_eco,bench_workload_end_ns,985135
efov_eco,bench_workload_start_ns,482.5
efov_eco,cell_area_um2,1.09498e+06
efov_eco,core_area_um2,3.87499e+06
efov_eco,die_area_um2,3.9626e+06
efov_eco,eco_changed_pct,0.658289
efov_eco,excepted_endpoints,7096
efov_eco,exceptions,22
efov_eco,hold_slack_ns,0.048737
efov_eco,max_delays_ns,71.195
efov_eco,period_ns,8.695
efov_eco,power_mw,30.6433
efov_eco,setup_slack_ns,0.273833
efov_eco,synth_cells,46167
efov_eco,timed_endpoints,40304
efov_eco,wire_length_um,4.50367e+06
efov_metal,bench_idle_end_ns,1.00914e+06
efov_metal,bench_idle_start_ns,987135
efov_metal,bench_iteration_lane_cycles,8187
efov_metal,bench_turnaround_cycles,91
efov_metal,bench_workload_end_ns,985135
efov_metal,bench_workload_start_ns,482.5
efov_metal,cell_area_um2,1.09498e+06
efov_metal,core_area_um2,3.87499e+06
efov_metal,die_area_um2,3.9626e+06
efov_metal,excepted_endpoints,7096
efov_metal,exceptions,22
efov_metal,hold_slack_ns,0.048738
efov_metal,max_delays_ns,71.195
efov_metal,metal_cells_changed,0
efov_metal,period_ns,8.695
efov_metal,power_mw,30.674
efov_metal,setup_slack_ns,0.272993
efov_metal,synth_cells,46242
efov_metal,timed_endpoints,40312
efov_metal,wire_length_um,4.51541e+06
