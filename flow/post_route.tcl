# CORNERS AND MODES
# As after the tree, both modes at both corners, with the SDC read again on the
# routed clock so the port budgets follow its final mean arrival.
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
set_extraction_rules_file $rcx_rules

# TIMING REPAIR
# The router's extraction is nominal, while sign-off reads 12% more wire
# capacitance at the slow corner and 12% less at the fast one. The hold margin
# covers that difference. The setup margin also keeps room for the kit update,
# whose heavier wires cost the long paths into the SRAMs about 0.6 ns, and which
# the ECO must absorb without moving cells.
fill_margin set
repair_routed_timing -setup_margin 0.6 -hold_margin 0.03 \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $run_dir/post_route_drc.rpt]
fill_margin unset

# PROTECTED NETS AFTER REPAIR
protect_routed_nets $rcx_rules $run_dir/post_route_noise_drc.rpt post-route

# PARASITICS BY CORNER
extract_parasitics -ext_model_file $rcx_rules
write_spef $run_dir/post_route.spef
set spef_file [open $run_dir/post_route.spef]
set spef_text [read $spef_file]
close $spef_file
foreach {suffix scale} {slow 1.12 fast 0.88} {
  set scaled [open $run_dir/post_route_$suffix.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $scaled
  foreach mode {func shift} {
    read_spef -corner ${mode}_$suffix $run_dir/post_route_$suffix.spef
  }
}
unset spef_text

# TIMING REPORTS
set summary [open $run_dir/post_route_timing.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $run_dir/post_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded > $run_dir/post_route_hold_$scene.rpt
  set scene_object [sta::find_scene $scene]
  set line [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $scene \
    [expr {[sta::worst_slack_scene $scene_object max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene_object min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene_object min] * 1e9}]]
  puts $summary $line
  puts "post-route $line"
}
close $summary

# SRAM CLOCK LEAD
# Each SRAM's clock pin against the core registers' mean arrival, per corner.
set lead_report [open $run_dir/sram_clock.rpt w]
foreach scene {func_slow func_fast} {
  set mean [mean_clock_arrival core_clk $scene]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene [get_pins [$inst getName]/A_CLK]]
    regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set latency [expr {($early + $late) / 2.0}]
    set line [format "%s %s latency %.3f mean %.3f lead %.3f" $scene [$inst getName] $latency $mean [expr {$mean - $latency}]]
    puts $lead_report $line
    puts "post-route $line"
  }
}
close $lead_report
