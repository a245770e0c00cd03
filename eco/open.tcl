source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/procs.tcl

set run_dir $::env(ECO_DIR)
set kit_update $::env(KIT_UPDATE)
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
# Slow and fast views of the cells and SRAMs, for both modes at both corners.
foreach master [concat sg13g2_stdcell $sram_masters] {
  set folder [expr {$master eq "sg13g2_stdcell" ? "sg13g2_stdcell" : "sg13g2_sram"}]
  read_liberty $kit_dir/$folder/lib/${master}_$corner.lib
  set fast_lib [glob $kit_dir/$folder/lib/${master}_fast_1p32V_*.lib]
  read_liberty $fast_lib
  lappend slow_libraries ${master}_$corner
  lappend fast_libraries [file rootname [file tail $fast_lib]]
}

# DESIGN
# The frozen layout is read from its DEF under the updated technology LEF, so
# every later step sees the raised wire capacitance.
if {[info exists ::env(ECO_INPUT_DB)]} {
  read_db $::env(ECO_INPUT_DB)
} else {
  read_lef $kit_update/sg13g2_tech.lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_def $::env(ECO_INPUT_DEF)
}

# SUPPLY CONNECTIONS
# A DEF carries no global connection rules, so the grid's are given again for
# the cells that the ECO adds.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# MODES AND CORNERS
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_constraints constraints/efov_$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set scenes {func_slow func_fast shift_slow shift_fast}
source $kit_update/setRC.tcl
set rcx_rules $kit_update/IHP_rcx_patterns.rules
set_extraction_rules_file $rcx_rules

# BANNED CELLS
set banned_file [open $kit_update/banned_cells.txt]
set banned_masters {}
foreach line [split [read $banned_file] \n] {
  if {[llength $line] == 2} {
    lappend banned_masters [lindex $line 0]
  }
}
close $banned_file
if {$banned_masters eq {}} {
  error "eco: $kit_update/banned_cells.txt lists no cell"
}
set_dont_use $banned_masters
