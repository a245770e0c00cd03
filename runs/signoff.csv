name,figure,value
efov,bench_idle_end_ns,1.01756e+06
efov,bench_idle_start_ns,995555
efov,bench_iteration_lane_cycles,8191
efov,bench_turnaround_cycles,96
efov,bench_workload_end_ns,993555
efov,bench_workload_start_ns,482.5
efov,cell_area_um2,1.4352e+06
efov,core_area_um2,4.51978e+06
efov,die_area_um2,4.61435e+06
efov,excepted_endpoints,15290
efov,exceptions,22
efov,hold_slack_ns,0.075395
efov,max_delays_ns,71.195
efov,period_ns,8.695
efov,power_mw,61.4138
efov,setup_slack_ns,0.778329
efov,synth_cells,68613
efov,timed_endpoints,63115
efov,wire_length_um,5.42106e+06
