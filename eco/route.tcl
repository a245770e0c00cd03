source [file dirname [info script]]/procs.tcl

# TOUCHED NETS
# A net is routed again if its pins changed or one of its cells was added,
# resized or moved. Its old wires go, and the incremental global route gives it
# new guides.
set reference [read_layout_state $reference_state]
set changes [compare_layout $reference]
set block [ord::get_db_block]
set cleared 0
foreach name [dict get $changes nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: [llength [dict get $changes nets]] touched nets, $cleared with wires cleared"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
