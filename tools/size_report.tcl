lassign $argv file_list sdc lanes threads out_dir

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $threads

# LIBRARIES
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

# HIERARCHY
# Every module keeps its place, but logic is still optimised across the borders
# and only then grouped back into the modules, so the count stays close to the
# flat synthesis of the release.
set_keep_hierarchy -all -across

# SOURCES
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line {}]]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list
read_rtl -top efov -parameter LANES=$lanes {*}$files

# RULES AND CLOCK GATES
# The same as the release synthesis.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc

synthesize

# REPORTS
write_netlist $out_dir/size_hier.v
write_netlist -flat -paths $out_dir/size_flat.v
write_register_record -flat $out_dir/size_registers.tsv
report_cell_usage > $out_dir/size_cells.rpt
report_cell_usage -flat > $out_dir/size_cells_flat.rpt
report_design_area > $out_dir/size_area.rpt
report_estimate > $out_dir/size_estimate.rpt
