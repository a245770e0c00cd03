source [file dirname [info script]]/open.tcl

foreach step $::env(ECO_STEPS) {
  puts "== step $step"
  set started [clock seconds]
  source [file dirname [info script]]/$step.tcl
  puts "== step $step took [expr {[clock seconds] - $started}] s"
}

# CHECKPOINT
if {[info exists ::env(ECO_OUTPUT)]} {
  check_supplies
  check_constraints $::env(ECO_OUTPUT).constraints.rpt
  write_db $::env(ECO_OUTPUT).odb
  write_def $::env(ECO_OUTPUT).def
  write_verilog $::env(ECO_OUTPUT).v
}
