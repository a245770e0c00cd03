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
