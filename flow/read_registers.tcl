# READ REGISTERS
# Each bank's R1 flops are placed in the two rows just past its halo on the pin
# edge, every flop opposite its A_DOUT pin, and fixed there. Alternate bits take
# alternate rows because the pins are closer than a scan flop is wide.
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.48]

proc pin_edge_rows {macro halo} {
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] eq "R0"}]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$facing_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin]]
    } elseif {!$facing_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin]]
    }
  }
  set levels [lsort -unique -integer [lmap candidate [lsort -integer -index 0 $candidates] {lindex $candidate 1}]]
  set levels [lsort -integer -command [list nearer [expr {$facing_down ? [$box yMin] : [$box yMax]}]] $levels]
  return [lrange $levels 0 1]
}

proc nearer {edge a b} {
  return [expr {abs($a - $edge) - abs($b - $edge)}]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return {}
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set levels [pin_edge_rows $macro [ord::microns_to_dbu $macro_halo]]
  if {[llength $levels] < 2} {
    error "read registers: no two rows beside the pins of [$macro getName]"
  }
  set wanted {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$flop findITerm CLK] ne "NULL"} {
        lappend wanted [list $pin_x $flop]
      }
    }
  }
  set wanted [lsort -integer -index 0 $wanted]
  set next_free [list [[$macro getBBox] xMin] [[$macro getBBox] xMin]]
  set index 0
  foreach item $wanted {
    lassign $item pin_x flop
    set level [expr {$index % 2}]
    set y [lindex $levels $level]
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $next_free $level])}]
    set row [row_at $x $y]
    if {$row eq {}} {
      error "read registers: no row under [$flop getName]"
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lset next_free $level [expr {$x + $width}]
    incr index
    incr placed
  }
}
puts "read registers: $placed flops fixed beside their banks"

# FREE SITES
set row_levels [dict create]
foreach row [$block getRows] {
  dict lappend row_levels [[$row getBBox] yMin] $row
}
set level_list [lsort -integer [dict keys $row_levels]]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set taken [dict create]

proc take_sites {x0 y0 x1 y1} {
  global taken row_levels
  dict for {level rows} $row_levels {
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      dict lappend taken [$row getName] [list $x0 $x1]
    }
  }
}

# Nearest free x in a row to target, or {} if the row has no room.
proc free_site {row target width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set spans [expr {[dict exists $taken [$row getName]] ? [lsort -integer -index 0 [dict get $taken [$row getName]]] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  set best {}
  set start $origin
  foreach span $spans {
    lassign $span from to
    set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($from - $width - $origin) / $site) * $site}]
    if {$high >= $low} {
      set x [expr {min(max($target, $low), $high)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $low} {
        set x $low
      }
      if {$best eq {} || abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Free site nearest a point for a cell of this width: {distance row x}, or {}.
proc nearest_free_site {point_x point_y width} {
  global level_list row_levels row_height
  set target_x [expr {$point_x - $width / 2}]
  set order [lsort -real -index 0 [lmap level $level_list {
    list [expr {abs($level + $row_height / 2 - $point_y)}] $level
  }]]
  set best {}
  foreach item $order {
    lassign $item rise level
    if {$best ne {} && $rise >= [lindex $best 0]} {
      break
    }
    foreach row [dict get $row_levels $level] {
      set x [free_site $row $target_x $width]
      if {$x eq {}} {
        continue
      }
      set distance [expr {$rise + abs($x - $target_x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
      }
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A tie cell of its own for these pins, fixed at the free site nearest them.
set fixed_ties 0
set longest 0
proc fix_tie {master args} {
  global fixed_ties longest row_height
  set block [ord::get_db_block]
  set load [lindex $args 0]
  set name [regsub -all {[^A-Za-z0-9_]+} [[$load getInst] getName]_[[$load getMTerm] getName] _]
  set tie [odb::dbInst_create $block $master ${name}_tie]
  set net [odb::dbNet_create $block ${name}_tied]
  foreach iterm $args {
    $iterm disconnect
    $iterm connect $net
  }
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $net
    }
  }
  $net setDoNotTouch 1

  set load_x 0
  foreach iterm $args {
    lassign [$iterm getAvgXY] found pin_x load_y
    incr load_x $pin_x
  }
  set load_x [expr {$load_x / [llength $args]}]
  set width [$master getWidth]
  set best [nearest_free_site $load_x $load_y $width]
  if {$best eq {}} {
    error "read registers: no free site for a tie cell of $name"
  }
  lassign $best distance row x
  set y [[$row getBBox] yMin]
  $tie setOrient [$row getOrient]
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  take_sites $x $y [expr {$x + $width}] [expr {$y + $row_height}]
  set longest [expr {max($longest, $distance)}]
  incr fixed_ties
}

# SRAM TAP CELLS
# Each SRAM's clock gate and its enable register stand at the SRAM's clock pin
# from the start, so placement and repair see the enable's wire as it will be.
set tap_cells 0
foreach entry [sram_tap_gates] {
  lassign $entry macro tap_gate tap_register
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  foreach inst [list $tap_gate $tap_register] {
    set best [nearest_free_site $pin_x $pin_y [[$inst getMaster] getWidth]]
    if {$best eq {}} {
      error "read registers: no free site for [$inst getName]"
    }
    lassign $best distance row x
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    take_sites $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]
    incr tap_cells
  }
}
puts "read registers: $tap_cells SRAM tap cells fixed at their clock pins"

# PORT REGISTERS
# A register loaded straight from an input port stands at its pin, since the
# bench drives the idle buses and the wire from pin to register toggles.
set port_registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || [$flop getPlacementStatus] in {FIRM FIXED LOCKED}} {
      continue
    }
    set width [[$flop getMaster] getWidth]
    set best [nearest_free_site $pin_x $pin_y $width]
    if {$best eq {}} {
      error "read registers: no free site for [$flop getName]"
    }
    lassign $best distance row x
    set y [[$row getBBox] yMin]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    take_sites $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    incr port_registers
  }
}
puts "read registers: $port_registers port registers fixed at their pins"

# TIE CELLS OF FIXED LOADS
# The tied pins of the SRAMs and of the read registers get tie cells of their
# own, fixed at the free site nearest them before global placement, so the
# placer keeps room for them. Split after placement, about 2,700 of them crowded
# the rows past the halos and slid up to 200 um along them. Their nets are held,
# so the split after placement leaves them alone. SCD waits on its own tie until
# the chains are stitched. Pins of one SRAM with the same value within 6 um of
# each other (a bit's two test inputs) share a tie cell, which saves a third of
# them in the channels between the banks.
set tied_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [$net getName] eq "scan_data_idle" || [$net isDoNotTouch]} {
      continue
    }
    set macro_pins [dict create]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        dict lappend macro_pins [$load getName] [list $pin_x $iterm]
      } elseif {[$load getPlacementStatus] in {FIRM FIXED LOCKED}} {
        lappend tied_groups [list [$inst getMaster] $iterm]
      }
    }
    dict for {macro pins} $macro_pins {
      set group {}
      foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x iterm
        if {[llength $group] == 2 || ($group ne {} && $pin_x - $group_x > [ord::microns_to_dbu 6.0])} {
          lappend tied_groups [list [$inst getMaster] {*}$group]
          set group {}
        }
        if {$group eq {}} {
          set group_x $pin_x
        }
        lappend group $iterm
      }
      lappend tied_groups [list [$inst getMaster] {*}$group]
    }
  }
}

foreach entry $tied_groups {
  fix_tie {*}$entry
}
puts [format "read registers: %d tie cells fixed beside their loads, farthest %.1f um" $fixed_ties [micron $longest]]
