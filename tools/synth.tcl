lassign $argv file_list sdc lanes threads out_dir

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $threads

# LIBRARIES
# The cell library comes first because it sets the units. LEF views give the wire
# estimate, which replaces the library's wire load model.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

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

# RULES
# Registers pair by name with the RTL, and none holds its complement, so the
# equivalence check and the sign-off RTL comparison can follow every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# CLOCK GATES
# Every enabled register group gets a gate. Its SCE pin is tied low here and is
# moved onto scan_en when the scan flops are put in.
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc

# TIMING ROOM
# Paths are built against a late derate 5% over the layout's and at high effort.
# At the layout's derate the warp generator's row start paths left the kit-update
# ECO 0.21 ns short of setup, since repair could not shorten them enough.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -effort high -stages $out_dir/stages

# REPORTS
write_netlist $out_dir/1_synth.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
