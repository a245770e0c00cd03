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

# OUTLINE
# The die is 3:2 with the core at the target utilization. With margins mx and my
# the core height h solves a h^2 + (2 a my - 2 mx) h = A for aspect a and core
# area A. The height rounds up to whole rows and the width to whole sites, so the
# die stays on the placement grid and utilization ends just under the target.
set site_master {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
if {$site_master eq {}} {
  error "floorplan: no library has the site $site"
}
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set site_width [ord::dbu_to_microns [$site_master getWidth]]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
lassign $core_margin margin_x margin_y
set linear [expr {2 * $die_aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($die_aspect * $die_height / $site_width) * $site_width}]
puts [format "floorplan: derived from cells %.0f um2 and macros %.0f um2 at %.0f%% and %.2f:1, die %.2f x %.2f um (%.0f um2)" \
  $cell_area $macro_area [expr {100.0 * $target_utilization}] $die_aspect $die_width $die_height \
  [expr {$die_width * $die_height}]]

# Once the outline is fixed, config.tcl states it and the derivation above is
# only printed, so later netlist changes move no pin, macro or strap.
if {$floorplan_die ne {}} {
  lassign $floorplan_die die_width die_height
  puts [format "floorplan: die fixed at %.2f x %.2f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
}
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length pitch name} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error [format "floorplan: %s %.3f um is not a whole number of %.2f um steps" $name $length $pitch]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Tracks on the cells' own grid (0.48 across, 0.42 along the rows) on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
