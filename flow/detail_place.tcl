# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $run_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $run_dir/place_hold.rpt
report_tns > $run_dir/place_tns.rpt
report_wns > $run_dir/place_wns.rpt
report_worst_slack -max > $run_dir/place_worst.rpt
report_cell_usage > $run_dir/place_cells.rpt
