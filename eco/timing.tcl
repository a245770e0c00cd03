source [file dirname [info script]]/procs.tcl
set label $::env(ECO_LABEL)

# PARASITICS
extract_corners $rcx_rules $run_dir/$label.spef

# PATHS
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $run_dir/${label}_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded > $run_dir/${label}_hold_$scene.rpt
}

# FIGURES
set timing_lines [timing_figures $scenes $run_dir/${label}_violators.rpt]
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr standard_cells [is_standard_cell $inst]
}
lappend timing_lines "standard_cells $standard_cells"
set banned_report $run_dir/${label}_banned.rpt
source [file dirname [info script]]/../scripts/banned_cells.tcl
lappend timing_lines "banned_cells [expr {$delays + $muxes}]"

set file [open $run_dir/timing_$label.rpt w]
foreach line $timing_lines {
  puts $file "$label $line"
  puts "eco $label $line"
}
close $file
