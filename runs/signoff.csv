name,figure,value
efov,bench_idle_end_ns,1.01756e+06
efov,bench_idle_start_ns,995555
efov,bench_iteration_lane_cycles,8191
efov,bench_turnaround_cycles,96
efov,bench_workload_end_ns,993555
efov,bench_workload_start_ns,482.5
efov,cell_area_um2,1.44684e+06
efov,core_area_um2,4.51978e+06
efov,die_area_um2,4.61435e+06
efov,excepted_endpoints,14766
efov,exceptions,22
efov,hold_slack_ns,0.087886
efov,max_delays_ns,71.195
efov,period_ns,8.695
efov,power_mw,51.5713
efov,setup_slack_ns,0.664811
efov,synth_cells,68103
efov,timed_endpoints,62815
efov,wire_length_um,5.6406e+06
efov_eco,bench_idle_end_ns,1.01756e+06
efov_eco,bench_idle_start_ns,995555
efov_eco,bench_iteration_lane_cycles,8191
efov_eco,bench_turnaround_cycles,96
efov_eco,bench_workload_end_ns,993555
efov_eco,bench_workload_start_ns,482.5
efov_eco,cell_area_um2,1.4493e+06
efov_eco,core_area_um2,4.51978e+06
efov_eco,die_area_um2,4.61435e+06
efov_eco,eco_changed_pct,0.938262
efov_eco,excepted_endpoints,14766
efov_eco,exceptions,22
efov_eco,hold_slack_ns,0.089178
efov_eco,max_delays_ns,71.195
efov_eco,period_ns,8.695
efov_eco,power_mw,52.3417
efov_eco,setup_slack_ns,0.461968
efov_eco,synth_cells,68103
efov_eco,timed_endpoints,62815
efov_eco,wire_length_um,5.63751e+06
