source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/procs.tcl
source [file dirname [info script]]/../flow/protected_nets.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  foreach hook $::env(FLOW_HOOKS) {
    source $hook
  }
}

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

# SPARES
# A DEF carries no hold marks, so the spare groups are held again.
puts "eco: [hold_spares all] spare cells held"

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

# HELD TREES
# The flow rebuilds the reset nets, scan_en and test_mode as buffer trees and
# holds them against repair, but a DEF carries no hold. The flow's own query
# finds them again here, so that repair neither buffers nor resizes them. A net
# without repeaters was left alone by the flow and is not held.
set block [ord::get_db_block]
set tree_roots [dict keys [reset_roots]]
foreach port {scan_en test_mode} {
  lappend tree_roots [[[$block findBTerm $port] getNet] getName]
}
set held_cells [dict create]
set held_nets 0
foreach root_name $tree_roots {
  set root [$block findNet $root_name]
  lassign [tree_below $root] sinks repeaters levels
  if {$repeaters eq {}} {
    continue
  }
  $root setDoNotTouch 1
  incr held_nets
  foreach repeater $repeaters {
    if {[[$repeater getMaster] getName] in $banned_masters} {
      continue
    }
    $repeater setDoNotTouch 1
    dict set held_cells [$repeater getName] 1
    [[output_of $repeater] getNet] setDoNotTouch 1
    incr held_nets
  }
  puts "eco: $root_name held, [llength $repeaters] tree cells in up to $levels levels, [llength $sinks] sinks"
}

# A cell named as the flow names its tree cells but outside every held tree
# means the query no longer finds what the flow built.
foreach inst [$block getInsts] {
  if {[regexp {^(reset_tree_|scan_en_tree|test_mode_tree)} [$inst getName]] && ![dict exists $held_cells [$inst getName]]} {
    error "eco: tree cell [$inst getName] is outside every tree that the query finds"
  }
}
puts "eco: [dict size $held_cells] tree cells and $held_nets tree nets held"
