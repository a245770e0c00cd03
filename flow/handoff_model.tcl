source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/procs.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# LIBRARIES
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set sram_corner [string map {m40C m55C} $corner]
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# DESIGN
read_db $::env(FLOW_INPUT_DB)
read_spef $handoff_dir/efov_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $handoff_dir/model.sdc
set_propagated_clock [all_clocks]

# CLOCK LATENCY
# The mean is the registers' own. The range also holds the SRAMs' early taps and
# the clock gates.
foreach clock {core_clk pix_clk fab_clk} {
  puts [format "handoff: %s %s mean latency %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
report_clock_latency > $handoff_dir/clock_latency_$corner.rpt

# TIMING MODEL
write_timing_model -library_name efov_$corner -cell_name efov $handoff_dir/efov_$corner.lib
