# BANKS BY QUERY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

set full_width [micron [[[find_macro *full_a_even*] getMaster] getWidth]]
set full_height [micron [[[find_macro *full_a_even*] getMaster] getHeight]]
set pyramid_height [micron [[[find_macro *pyr_a_even*] getMaster] getHeight]]

# Macro corners snap to the routing grid in x and to whole rows in y, so pin
# access and the cut rows line up.
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# STRIPS
# Set A takes the west column and set B the east one. Every SRAM has its pins on
# the bottom edge, so the north strip stays R0 and the south strip is mirrored.
set column_x [list $core_x0 [expr {$core_x0 + $full_width + $strip_gap}]]
set north_pyramid_y [expr {$core_y1 - $pyramid_height}]
set north_full_y [expr {$north_pyramid_y - $pyramid_channel - $full_height}]
set south_pyramid_y $core_y0
set south_full_y [expr {$core_y0 + $pyramid_height + $pyramid_channel}]

set placement {}
foreach set_name {a b} x $column_x {
  lappend placement *full_${set_name}_even* $x $north_full_y R0
  lappend placement *pyr_${set_name}_even* $x $north_pyramid_y R0
  lappend placement *full_${set_name}_odd* $x $south_full_y MX
  lappend placement *pyr_${set_name}_odd* $x $south_pyramid_y MX
}

# TILE PAIR
# The pair sits at the east end of the band, centred between the strips, with its
# pins facing a shared channel. The margin east of it holds the fabric-side logic,
# so the channel opens to it as well as to the blender in the west.
set band_y0 [expr {$south_full_y + $full_height}]
set band_y1 $north_full_y
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set tile_x [expr {$core_x1 - $fabric_margin - $full_width}]
lappend placement *tile_p* $tile_x [expr {$band_middle + $tile_channel / 2.0}] R0
lappend placement *tile_q* $tile_x [expr {$band_middle - $tile_channel / 2.0 - $full_height}] MX

foreach {pattern x y orientation} $placement {
  set inst [find_macro $pattern]
  set x [snap $x 0.48 0]
  set y [snap $y 3.78 $core_y0]
  if {$orientation eq "R0" && $y + [micron [[$inst getMaster] getHeight]] > $core_y1} {
    set y [expr {$y - 3.78}]
  }
  if {$x + [micron [[$inst getMaster] getWidth]] > $core_x1} {
    set x [expr {$x - 0.48}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# GAPS BESIDE THE TILE PAIR
# Rows left between the halos of the tile pair and of each strip's inner bank.
# Where the pair reaches under the east strip, they hold that strip's read
# registers and carry its read buses west.
set tile_p_box [[find_macro *tile_p*] getBBox]
set tile_q_box [[find_macro *tile_q*] getBBox]
set north_gap [expr {[micron [[[find_macro *full_b_even*] getBBox] yMin]] - [micron [$tile_p_box yMax]] - 2 * $macro_halo}]
set south_gap [expr {[micron [$tile_q_box yMin]] - [micron [[[find_macro *full_b_odd*] getBBox] yMax]] - 2 * $macro_halo}]
set under_strip [expr {[micron [[[find_macro *full_b_even*] getBBox] xMax]] - [micron [$tile_p_box xMin]]}]
puts [format "macros: placeable gap %.2f um north and %.2f um south of the tile pair, which reaches %.2f um under the east strip" \
  $north_gap $south_gap $under_strip]
if {min($north_gap, $south_gap) < 0} {
  error "macros: the tile pair overlaps the halos of the strips"
}

# HALOS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# Soft blockages keep unrelated logic out of the channels that carry the read
# buses, while repair buffers and the banks' own read registers may still go there.
# The pyramid banks' buses leave their channels through the gap between the
# strip columns, which is wider than two halos and so gets a blockage of its own.
# Beside the tile pair only the part under the east strip is kept clear. East of
# the strip those rows take blender and fabric-side logic next to the tile pins,
# which would otherwise crowd into the margin east of the pair.
proc soft_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

set strip_x1 [expr {[lindex $column_x 1] + $full_width}]
soft_blockage $core_x0 [expr {$north_full_y + $full_height}] $strip_x1 $north_pyramid_y
soft_blockage $core_x0 [expr {$south_pyramid_y + $pyramid_height}] $strip_x1 $south_full_y
set gap_x0 [expr {$core_x0 + $full_width}]
set gap_x1 [lindex $column_x 1]
soft_blockage $gap_x0 $north_full_y $gap_x1 $core_y1
soft_blockage $gap_x0 $core_y0 $gap_x1 [expr {$south_full_y + $full_height}]
set tile_x1 [expr {$tile_x + $full_width + $macro_halo}]
soft_blockage [expr {$tile_x - $macro_halo}] [expr {$band_middle - $tile_channel / 2.0}] $tile_x1 [expr {$band_middle + $tile_channel / 2.0}]
set under_x1 [expr {min($tile_x1, $strip_x1 + $macro_halo)}]
soft_blockage [expr {$tile_x - $macro_halo}] [expr {$band_middle + $tile_channel / 2.0 + $full_height}] $under_x1 $band_y1
soft_blockage [expr {$tile_x - $macro_halo}] $band_y0 $under_x1 [expr {$band_middle - $tile_channel / 2.0 - $full_height}]

# MACRO CHECKS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macros: $name is turned to [$inst getOrient]"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "macro %-40s %-34s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] [$inst getOrient] \
    [micron [$box xMin]] [micron [$box yMin]]]
}
