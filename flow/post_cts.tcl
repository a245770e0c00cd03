# CORNERS AND MODES
# Both modes at the slow and the fast corner, as sign-off times them. The SDC is
# read again now that the tree exists, so port budgets count from the registers'
# mean arrival.
set ::clock_tree_built 1
foreach master [concat sg13g2_stdcell $sram_masters] {
  set folder [expr {$master eq "sg13g2_stdcell" ? "sg13g2_stdcell" : "sg13g2_sram"}]
  set fast_lib [glob $kit_dir/$folder/lib/${master}_fast_1p32V_*.lib]
  read_liberty $fast_lib
  lappend slow_libraries ${master}_$corner
  lappend fast_libraries [file rootname [file tail $fast_lib]]
}
foreach mode {func shift} {
  set_mode $mode
  read_constraints constraints/efov_$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# SPARES
puts "post-cts: [hold_spares all] spare cells held"

# TIMING REPAIR
# The setup margin is room for the kit update. Repair weighs a percent of the
# period against 2 to 3% of area by default and stopped short of the margin on
# the warp generator's row start paths, while area here has room to spare.
estimate_parasitics -placement
repair_design
set_opt_config -area_per_period 20
fill_margin set
repair_timing -setup -setup_margin 0.4
fill_margin unset
repair_timing -hold -hold_margin 0.05
detailed_placement
# Ties that legalization parted from their cells follow them.
puts "post-cts: [follow_ties] tie cells moved beside their loads"
detailed_placement
puts "post-cts: [follow_ties 1] loads joined a nearer tie cell"
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency > $run_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 > $run_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $run_dir/cts_hold.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "post-cts %s: setup %.3f ns, hold %.3f ns" $scene \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]]
}
