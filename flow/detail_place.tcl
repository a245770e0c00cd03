# EARLY SRAM CLOCK
# The tree will feed every SRAM clock pin about 1 ns ahead of the registers, which
# meets the banks' input hold without delay cells. The ideal clocks of placement
# get the same offset, so repair neither pads those inputs nor misses the read path.
# The tap enable registers hang on the same early taps.
foreach master $sram_masters {
  set_clock_latency -1.0 [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == A_CLK"]
}
set_clock_latency -1.0 [get_pins *.tap_enable*/CLK]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_design
# Cones of logic keep their synthesized form, so the equivalence check can
# follow the synthesis hints through this netlist.
repair_timing -setup -setup_margin 0.0 -skip_pin_swap 

# DETAILED PLACEMENT
detailed_placement
# Ties that legalization parted from their cells follow them.
puts "detail place: [follow_ties] tie cells moved beside their loads"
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

# CELL COUNTS
# Cells as placed leave out fill, decap, tie and antenna cells. Four-input muxes
# and delay gates are counted apart, since the kit update bans both.
set placed 0
set muxes 0
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {fill|decap|tie|antenna} $master]} {
    continue
  }
  incr placed
  if {$master eq "sg13g2_mux4_1"} {
    incr muxes
  }
  if {[string match sg13g2_dlygate* $master]} {
    incr delays
  }
}
set counts [open $run_dir/place_counts.rpt w]
puts $counts "cells_as_placed $placed"
puts $counts "sg13g2_mux4_1 $muxes"
puts $counts "sg13g2_dlygate $delays"
close $counts
puts "placement: $placed cells as placed, $muxes sg13g2_mux4_1, $delays delay gates"
