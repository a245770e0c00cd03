source [file dirname [info script]]/procs.tcl

# LEGALIZE NEW AND RESIZED CELLS
# Every other standard cell is locked while the placer runs, so only the cells
# that the ECO added or resized can move, and each gets its status back after.
set reference [read_layout_state $reference_state]
set changes [compare_layout $reference]
set block [ord::get_db_block]

# A cell that a repair shifted to make room for another goes back to its recorded
# place, and the new cells give way to it.
foreach name [dict get $changes moved] {
  lassign [dict get $reference cells $name] master x y orient
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setOrient $orient
}

set movable [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
  dict set movable $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst] && ![dict exists $movable [$inst getName]]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
puts "eco: [llength [dict get $changes moved]] shifted cells put back, [dict size $movable] cells legalized, [expr {[llength $held] / 2}] held"
