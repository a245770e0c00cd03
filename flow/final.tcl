# LAYOUT CHECKS
# The router's own rule check, the antenna rules and a trace of the wiring, all on
# the filled layout. Any finding stops the stage.
set antennas [check_antennas -report_file $run_dir/final_antenna.rpt]
drt::check_drc -output_file $run_dir/final_drc.rpt
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "final: the rule check left no markers category"
}
set markers [$category getMarkerCount]
set wiring_faults [check_wiring]
puts "final: $markers rule markers, $antennas antenna violations, $wiring_faults wiring faults"
if {$markers || $antennas || $wiring_faults} {
  error "final: the routed layout is not clean, see $run_dir/final_drc.rpt and $run_dir/final_antenna.rpt"
}

# NOISE REPORT
set classes [net_classes]
set flagged [noise_report $classes [noise_flags_fresh $rcx_rules $run_dir] $run_dir/noise.rpt]
puts "final: [llength $flagged] protected nets flagged by the noise analysis"

# CELL COUNTS
report_cell_usage > $run_dir/final_cells.rpt
set banned_report $run_dir/banned_cells.rpt
source [file dirname [info script]]/../scripts/banned_cells.tcl
