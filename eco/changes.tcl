source [file dirname [info script]]/procs.tcl

# CHANGE COUNT
# Added, removed and resized cells against the frozen standard cells without
# fill, decap and tap cells. Macros, port pins and the supply wiring must be
# the frozen ones exactly.
set frozen [read_layout_state $run_dir/frozen_state.txt]
set changes [compare_layout $frozen]
set frozen_cells [dict size [dict get $frozen cells]]
# A cell that a repair resized and a later repair sized back keeps its master
# but may have lost its place. It counts as changed, and apart from the cells
# that moved untouched.
set sized [dict create]
if {[file exists $run_dir/sized_cells.txt]} {
  set file [open $run_dir/sized_cells.txt]
  foreach name [split [read $file] \n] {
    if {$name ne {}} {
      dict set sized $name 1
    }
  }
  close $file
}
set moved {}
set sized_back {}
foreach name [dict get $changes moved] {
  if {[dict exists $sized $name]} {
    lappend sized_back $name
  } else {
    lappend moved $name
  }
}
dict set changes moved $moved
dict set changes sized_back $sized_back

set changed 0
set report [open $run_dir/changes.rpt w]
foreach kind {added removed resized sized_back moved} {
  set count [llength [dict get $changes $kind]]
  if {$kind ne "moved"} {
    incr changed $count
  }
  puts $report "changes $kind $count"
  foreach name [dict get $changes $kind] {
    puts $report "  $kind $name"
  }
}
set fixed_now [dict create]
foreach shape [fixed_shapes] {
  dict set fixed_now $shape 1
}
set fixed_frozen [dict create]
foreach shape [dict get $frozen fixed] {
  dict set fixed_frozen $shape 1
}
set lost [llength [lmap shape [dict keys $fixed_frozen] {expr {[dict exists $fixed_now $shape] ? [continue] : $shape}}]]
set gained [llength [lmap shape [dict keys $fixed_now] {expr {[dict exists $fixed_frozen $shape] ? [continue] : $shape}}]]
puts $report "changes frozen_cells $frozen_cells"
puts $report "changes changed_cells $changed"
puts $report [format "changes changed_pct %.2f" [expr {100.0 * $changed / $frozen_cells}]]
puts $report "changes touched_nets [llength [dict get $changes nets]]"
foreach name [dict get $changes nets] {
  puts $report "  net $name"
}

# SPARES
# Every spare group must come through the ECO as frozen.
set spare_frozen [llength [lsearch -all -glob [dict keys [dict get $frozen cells]] spare_*]]
set spare_changed 0
foreach kind {added removed resized moved} {
  incr spare_changed [llength [lsearch -all -glob [dict get $changes $kind] spare_*]]
}
puts $report "changes spare_cells $spare_frozen"
puts $report "changes spare_changed $spare_changed"
puts $report "changes fixed_shapes [dict size $fixed_frozen]"
puts $report "changes fixed_shapes_lost $lost"
puts $report "changes fixed_shapes_added $gained"
close $report
puts "eco: $changed cells changed of $frozen_cells, fixed shapes lost $lost and added $gained"

# ROUTER AND LAYOUT CHECKS
set report [open $run_dir/changes.rpt a]
puts $report "changes router_violations $violations"
puts $report "changes rule_markers $markers"
puts $report "changes antenna_violations $antennas"
puts $report "changes wiring_faults $wiring_faults"
close $report
