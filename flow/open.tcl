source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/protected_nets.tcl

# The router's own analyses, such as the noise report, come as hooks.
if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook $::env(FLOW_HOOKS) {
    source $hook
  }
}

set run_dir $::env(FLOW_RUN_DIR)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${sram_corner}.lib
}

# DESIGN
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design efov
}

# CONSTRAINTS
if {[info exists ::env(FLOW_SDC)]} {
  read_constraints $::env(FLOW_SDC)
}
source $rc_file
