# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Congestion is recorded rather than fatal here, because this stage judges the
# floorplan and its report is the result.
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $run_dir/groute_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $run_dir/groute_setup.rpt
report_wns > $run_dir/groute_wns.rpt
report_tns > $run_dir/groute_tns.rpt
