# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PROTECTED NETS
# Reset, test_mode, clock and synchroniser nets are routed at twice the spacing.
set classes [net_classes]
set ruled [apply_protection $classes]
puts "route: [llength $ruled] protected nets take the wide-spacing rule"

# GLOBAL ROUTE
# Overflow stops the stage here, since detailed routing on an overfull route only
# runs long and leaves shorts.
global_route -congestion_iterations 50 -congestion_report_file $run_dir/route_congestion.rpt

# TIMING ON GLOBAL ROUTES
# The SDC is read again with the clock tree built, so port budgets keep counting
# from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $run_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 > $run_dir/grt_hold.rpt
set grt_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set grt_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_tns > $run_dir/grt_tns.rpt
puts [format "route: global route setup %.3f ns, hold %.3f ns" $grt_setup $grt_hold]

# Repair after routing closes only small misses, so a run that misses setup by
# more than this at global route stops before detailed routing.
set grt_setup_limit -0.3
if {$grt_setup < $grt_setup_limit} {
  error [format "route: setup %.3f ns at global route is below %.1f ns, see %s" $grt_setup $grt_setup_limit $run_dir/grt_setup.rpt]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
write_db $run_dir/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $run_dir/route_antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"
