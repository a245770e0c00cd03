source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/procs.tcl
source [file dirname [info script]]/../flow/protected_nets.tcl

# LAYOUT
read_lef $::env(FILL_TECH_LEF)
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# FILL AS READ
set fills [llength [$block getFills]]
set ground_shapes 0
set ground [$block findNet fill_ground]
if {$ground ne "NULL"} {
  foreach swire [$ground getSWires] {
    incr ground_shapes [llength [$swire getWires]]
  }
}
puts "fill_read fills $fills ground_shapes $ground_shapes"

# NET CLASSES
if {[info exists ::env(FILL_CLASSES)]} {
  set out [open $::env(FILL_CLASSES) w]
  dict for {name class} [net_classes] {
    puts $out "$name $class"
  }
  close $out
}

# EXTRACTION
# One nominal extraction. The corners scale its capacitance afterwards.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
