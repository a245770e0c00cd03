source [file dirname [info script]]/procs.tcl

# LEGALIZE NEW AND RESIZED CELLS
# Every other standard cell is locked while the placer runs, so only the cells
# that the ECO added or resized can move, and each gets its status back after.
set reference [read_layout_state $reference_state]
set changes [compare_layout $reference]
set block [ord::get_db_block]

# A cell that a repair shifted to make room for another goes back to its recorded
# place, and the new cells give way to it. The orientation is set first, because
# the recorded place is the corner of the cell's box, which a new orientation
# moves.
foreach name [dict get $changes moved] {
  lassign [dict get $reference cells $name] master x y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

set movable [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
  dict set movable $name 1
}

# A cell that the second repair sizes back to its frozen master starts again
# from its frozen place, and stays there if the place is still free. Legalized
# from where the first repair had put it, two such cells of the 1.3 ECO ended up
# to 168 um from their frozen places. Held there, one overlapped a cell that
# had taken its room.
set frozen_cells [dict get [read_layout_state $run_dir/frozen_state.txt] cells]
set restored 0
foreach name [dict keys $movable] {
  if {![dict exists $frozen_cells $name]} {
    continue
  }
  lassign [dict get $frozen_cells $name] master x y orient
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $master && [list $x $y] ne [$inst getLocation]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}
# Every cell that repair resized at any step is recorded, so that the change
# report can tell a cell that was sized back from one that merely moved.
set sized_file [open $run_dir/sized_cells.txt a]
foreach name [dict get $changes resized] {
  puts $sized_file $name
}
close $sized_file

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
puts "eco: [llength [dict get $changes moved]] shifted cells put back, $restored sized back and started from their frozen places, [dict size $movable] cells legalized, [expr {[llength $held] / 2}] held"
