# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A stand-in netlist names its expected cell area, since its own cells are only a sample.
if {[info exists ::env(FLOW_CELL_AREA)]} {
  set cell_area $::env(FLOW_CELL_AREA)
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# OUTLINE
# The die is exactly 3:2. With margins mx and my the core height h solves
# 1.5 h^2 + (3 my - 2 mx) h = A, and then rounds up to whole rows.
lassign $core_margin margin_x margin_y
set row_height 3.78
set linear [expr {2 * $die_aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($die_aspect * $die_height * 200) / 200.0}]
set core_width [expr {$die_width - 2 * $margin_x}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Tracks on the cells' own grid (0.48 across, 0.42 along the rows) on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
