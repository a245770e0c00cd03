source [file dirname [info script]]/open.tcl

foreach step $::env(FLOW_STEPS) {
  puts "== step $step"
  source [file dirname [info script]]/$step.tcl
}

# STAGE CHECKS
check_supplies
check_constraints $::env(FLOW_OUTPUT).constraints.rpt

# CHECKPOINT
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
