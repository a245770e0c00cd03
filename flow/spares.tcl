# SPARE GROUPS
# Each group holds the cells that a late metal fix draws on. Group sites come from
# a grid over the rows outside the macro halos, two or three sites in each
# pyramid channel, and a site over each control unit. Further sites are added at
# the register farthest from any group until every register outside the channels
# is within spare_reach of one.
set block [ord::get_db_block]
set spare_control_reach 165.0               ;# um, control units
set spare_reach 180.0                       ;# um Manhattan, against 200 at sign-off
set spare_channel_groups 3
set spare_control_units {u_seq_ctrl u_cfg_regs u_frame_rx u_result_tx u_tile_rx u_tile_tx}
set spare_group {
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  gate   sg13g2_slgcp_1
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0  sg13g2_nor2_1
  nor_1  sg13g2_nor2_1
  inv_0  sg13g2_inv_1
  inv_1  sg13g2_inv_1
  and    sg13g2_and2_1
  or     sg13g2_or2_1
  mux    sg13g2_mux2_1
  xor    sg13g2_xor2_1
  aoi    sg13g2_a21oi_1
  buf    sg13g2_buf_4
}
set spare_tie sg13g2_tielo
set spare_row_width 30.0                    ;# um
set spare_rows {0 1 -1 2 -2 3}

# REGISTERS AND THEIR ROOT GATES
proc spare_root_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    if {[string match u_cg_*.u_cell [$driver getName]]} {
      return $driver
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  lassign [inst_center $inst] x y
  lappend registers [list $inst $x $y [spare_root_gate [$clock getNet]]]
}
set register_domain [dict create]
foreach register $registers {
  set inst [lindex $register 0]
  dict set register_domain [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
}
# Reset roots by the clock of their synchroniser
set domain_roots [dict create]
dict for {net_name synchronisers} [reset_roots] {
  foreach synchroniser $synchronisers {
    foreach register $registers {
      set inst [lindex $register 0]
      if {[string match $synchroniser.* [$inst getName]]} {
        dict lappend domain_roots [dict get $register_domain [$inst getName]] $net_name
        break
      }
    }
  }
}
dict for {domain roots} $domain_roots {
  puts "spares: $domain resets from [lsort -unique $roots]"
}
puts "spares: [llength $registers] registers"

# FREE ROWS
# A site must lie on a row and outside the soft blockages, which keep logic out
# of the bank channels. The pyramid channels are the stated exception.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# The nearest point of a free row, kept 10 um in from the row ends: {x y distance}.
proc free_point {x y {boxes {}} {blocked_too 0}} {
  global row_boxes blocked
  set best {}
  foreach box [expr {$boxes eq {} ? $row_boxes : $boxes}] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 40.0} {
      continue
    }
    set point_x [expr {min(max($x, $x0 + 10.0), $x1 - 10.0)}]
    set point_y [expr {($y0 + $y1) / 2.0}]
    if {$boxes eq {} && !$blocked_too} {
      set free 1
      foreach area $blocked {
        if {[inside $point_x $point_y $area]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
    }
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $point_x $point_y $distance]
    }
  }
  return $best
}

# PYRAMID CHANNELS
# Rows between a pyramid bank's halo and the halo of the full-resolution bank
# that faces it. The pyramid's read registers stand in the rows next to its own
# halo, so the spares go into the rows next to the other.
set channels {}
foreach strip {a b} {
  foreach half {even odd} {
    set pyramid [[find_macro *pyr_${strip}_${half}*] getBBox]
    set full [[find_macro *full_${strip}_${half}*] getBBox]
    set x0 [micron [$pyramid xMin]]
    set x1 [micron [$pyramid xMax]]
    if {$half eq "even"} {
      set y0 [expr {[micron [$full yMax]] + $macro_halo}]
      set y1 [expr {[micron [$pyramid yMin]] - $macro_halo}]
      set spare_y [expr {$y0 + 2.0}]
    } else {
      set y0 [expr {[micron [$pyramid yMax]] + $macro_halo}]
      set y1 [expr {[micron [$full yMin]] - $macro_halo}]
      set spare_y [expr {$y1 - 2.0}]
    }
    lappend channels [list $strip $half $x0 $y0 $x1 $y1 $spare_y]
  }
}

# The tile pair's channel holds both banks' read registers, with rows in its
# middle.
set tile_p [[find_macro *tile_p*] getBBox]
set tile_q [[find_macro *tile_q*] getBBox]
set y0 [expr {[micron [$tile_q yMax]] + $macro_halo}]
set y1 [expr {[micron [$tile_p yMin]] - $macro_halo}]
lappend channels [list tile pair [micron [$tile_p xMin]] $y0 [micron [$tile_p xMax]] $y1 [expr {($y0 + $y1) / 2.0}]]

proc in_channel {x y} {
  global channels
  foreach channel $channels {
    lassign $channel strip half x0 y0 x1 y1
    if {[inside $x $y [list $x0 [expr {$y0 - 1.0}] $x1 [expr {$y1 + 1.0}]]]} {
      return 1
    }
  }
  return 0
}

# SITES
set sites {}
foreach channel $channels {
  lassign $channel strip half x0 y0 x1 y1 spare_y
  set channel_rows [lmap box $row_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y0 - 0.5 || $by1 > $y1 + 0.5 || $bx1 <= $x0 || $bx0 >= $x1} { continue }
    set box
  }]
  for {set index 0} {$index < $spare_channel_groups} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * (2 * $index + 1) / (2.0 * $spare_channel_groups)}]
    lassign [free_point $x $spare_y $channel_rows] site_x site_y
    lappend sites [list $site_x $site_y channel_${strip}_$half]
  }
}

lassign [lindex $row_boxes 0] core_x0 core_y0 core_x1 core_y1
foreach box $row_boxes {
  lassign $box x0 y0 x1 y1
  set core_x0 [expr {min($core_x0, $x0)}]
  set core_y0 [expr {min($core_y0, $y0)}]
  set core_x1 [expr {max($core_x1, $x1)}]
  set core_y1 [expr {max($core_y1, $y1)}]
}

proc nearest_site {x y} {
  global sites
  set best 1e9
  foreach site $sites {
    lassign $site site_x site_y
    set best [expr {min($best, abs($site_x - $x) + abs($site_y - $y))}]
  }
  return $best
}

# COVER
# Each round takes the register farthest from any site and, among the
# registers within reach of it, the one whose nearest free row covers the most
# registers still out of reach. Control units are covered first at a shorter
# reach, so their groups stand closer together.
proc cover {members reach label} {
  global sites
  set points {}
  foreach register $members {
    lassign $register inst x y
    if {![in_channel $x $y]} {
      lappend points [list $x $y [nearest_site $x $y]]
    }
  }
  for {set round 0} {$round < 200} {incr round} {
    set worst {}
    foreach point $points {
      if {$worst eq {} || [lindex $point 2] > [lindex $worst 2]} {
        set worst $point
      }
    }
    if {$worst eq {} || [lindex $worst 2] <= $reach} {
      return [expr {$worst eq {} ? 0.0 : [lindex $worst 2]}]
    }
    lassign $worst worst_x worst_y
    set best {}
    set best_count -1
    set step [expr {max(1, [llength $points] / 400)}]
    for {set index 0} {$index < [llength $points]} {incr index $step} {
      lassign [lindex $points $index] x y
      if {abs($x - $worst_x) + abs($y - $worst_y) > $reach * 0.8} {
        continue
      }
      set site [free_point $x $y]
      # Read registers also stand in the blocked rows between the tile pair and
      # the strips, which no free row reaches.
      if {[lindex $site 2] > $reach * 0.5} {
        set site [free_point $x $y {} 1]
      }
      lassign $site site_x site_y
      if {abs($site_x - $worst_x) + abs($site_y - $worst_y) > $reach} {
        continue
      }
      set count 0
      foreach point $points {
        lassign $point px py distance
        if {$distance > $reach && abs($site_x - $px) + abs($site_y - $py) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [list $site_x $site_y]
        set best_count $count
      }
    }
    if {$best eq {}} {
      set best [lrange [free_point $worst_x $worst_y {} 1] 0 1]
      if {abs([lindex $best 0] - $worst_x) + abs([lindex $best 1] - $worst_y) > $reach} {
        error [format "spares: no row within %.0f um of the register at %.0f %.0f" $reach $worst_x $worst_y]
      }
    }
    lappend sites [list {*}$best $label]
    lassign $best site_x site_y
    set points [lmap point $points {
      lassign $point px py distance
      list $px $py [expr {min($distance, abs($site_x - $px) + abs($site_y - $py))}]
    }]
  }
  error "spares: $label cover did not end"
}

foreach unit $spare_control_units {
  set members [lmap register $registers {
    if {![string match $unit.* [[lindex $register 0] getName]]} { continue }
    set register
  }]
  if {$members eq {}} {
    error "spares: no register of $unit"
  }
  cover $members $spare_control_reach $unit
}
set worst_distance [cover $registers $spare_reach cover]
puts [format "spares: %d groups, farthest register %.0f um from one" [llength $sites] $worst_distance]

# GROUPS
# A group's clock gate hangs on the root gate that most of its 16 nearest
# registers hang on, and its flops take the reset and scan enable of the nearest
# of those. Every net is the tree's root net, so the reset and clock tree steps
# build the spares in.
proc root_net {net} {
  return [lindex [through_repeaters_back $net] 0]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set spare_cells 0
set spare_area 0.0
set number 0
set group_report [open $run_dir/spares.rpt w]
foreach site $sites {
  lassign $site site_x site_y kind
  set name [format spare_%02d $number]
  incr number

  set nearest [lrange [lsort -real -index 0 [lmap register $registers {
    lassign $register inst x y gate
    if {$gate eq {}} { continue }
    list [expr {abs($x - $site_x) + abs($y - $site_y)}] $inst $gate
  }]] 0 15]
  set votes [dict create]
  foreach entry $nearest {
    dict incr votes [[lindex $entry 2] getName]
  }
  set gate_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set root_gate [$block findInst $gate_name]
  # The reset is the root of a reset tree of the gate's own clock, taken from
  # the nearest register of the gate that has it, or else from the nearest
  # register of that clock. Registers without a reset have a tie cell on the
  # pin, and some registers of a clock are reset from another clock's tree.
  set neighbour {}
  set reset_net {}
  set domain [clock_port [[$root_gate findITerm CLK] getNet]]
  set same_gate {}
  set same_domain {}
  foreach register $registers {
    lassign $register inst x y gate
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$gate ne {} && [$gate getName] eq $gate_name} {
      lappend same_gate [list $distance $inst]
    } elseif {[dict get $register_domain [$inst getName]] eq $domain} {
      lappend same_domain [list $distance $inst]
    }
  }
  foreach entry [concat [lsort -real -index 0 $same_gate] [lsort -real -index 0 $same_domain]] {
    set inst [lindex $entry 1]
    set net [root_net [[$inst findITerm RESET_B] getNet]]
    if {[$net getName] ni [dict get $domain_roots $domain]} {
      continue
    }
    set neighbour $inst
    set reset_net $net
    break
  }
  if {$neighbour eq {}} {
    error "spares: no register with a reset on $domain"
  }
  set scan_enable_net [root_net [[$neighbour findITerm SCE] getNet]]
  set test_enable_net [root_net [[$root_gate findITerm SCE] getNet]]
  set leaf_net [[$root_gate findITerm GCLK] getNet]

  # CELLS
  # A group is packed into rows of about 30 um around its site, so its centre
  # stays on the site once the placer has legalized it.
  set x [ord::microns_to_dbu [expr {$site_x - $spare_row_width / 2.0}]]
  set y [ord::microns_to_dbu $site_y]
  # Each cell but the gate is followed by its own tie cell, so every tie net
  # stays a few microns long.
  set offset 0
  set row 0
  set cells [dict create]
  set ties [dict create]
  set tie_master [[ord::get_db] findMaster $spare_tie]
  foreach {role master_name} $spare_group {
    set placed [list $role [[ord::get_db] findMaster $master_name]]
    if {$role ne "gate"} {
      lappend placed tie $tie_master
    }
    foreach {cell_kind master} $placed {
      if {$cell_kind eq "tie"} {
        set inst [odb::dbInst_create $block $master ${name}_tie_[dict size $ties]]
        dict set ties $role $inst
      } else {
        set inst [odb::dbInst_create $block $master ${name}_$role]
        dict set cells $role $inst
      }
      if {$offset > 0 && [micron [expr {$offset + [$master getWidth]}]] > $spare_row_width} {
        set offset 0
        incr row
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + [lindex $spare_rows $row] * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth] + $site_width}]
      incr spare_cells
      set spare_area [expr {$spare_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }

  # CLOCK, RESET AND SCAN ENABLE
  set clock_net [new_net ${name}_clock]
  $clock_net setSigType CLOCK
  set gate [dict get $cells gate]
  [$gate findITerm CLK] connect $leaf_net
  [$gate findITerm SCE] connect $test_enable_net
  [$gate findITerm GCLK] connect $clock_net
  foreach role {flop_0 flop_1} {
    set flop [dict get $cells $role]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect $scan_enable_net
  }

  # The gate's enable comes from the second flop, which resets to 0 and loads
  # only 0. A tie cell there would be a constant, and the timer would then see
  # the gate blocked in functional mode and the flops unclocked.
  set enable_net [new_net ${name}_enable]
  [[dict get $cells flop_1] findITerm Q] connect $enable_net
  [$gate findITerm GATE] connect $enable_net

  # TIED INPUTS
  set index 0
  dict for {role tie} $ties {
    set low [new_net ${name}_low_$index]
    [$tie findITerm L_LO] connect $low
    foreach iterm [[dict get $cells $role] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $low
      }
    }
    incr index
  }
  puts $group_report [format "group %s %.1f %.1f %s gate %s reset %s" $name $site_x $site_y $kind \
    $gate_name [$reset_net getName]]
}
close $group_report
puts [format "spares: %d cells, %.0f um2" $spare_cells $spare_area]

global_connect

# The clock gate and flops stay free until the trees are built.
hold_spares logic
