# RESET AND TEST NET TREES
# Repair buffers these nets into long strings of small buffers, and one such
# string took 5.5 ns from the core reset's bypass to the far SRAM tap registers.
# Each net is torn down here and rebuilt as a clustered tree. Sinks are split by
# location into groups of at most the kit's fanout limit, each group gets a
# buffer at its centre, and the buffers are grouped again until one is left.
# The step runs after the SRAM tap registers have moved to their SRAMs, and the
# cells and nets built here are held, so later repairs leave the trees as built.
# Buffers are sized at 20 fF of load for each unit of drive, and repeaters on a
# long hop are buf_8 at least. The routed hops are about 1.5 times their
# estimate, and behind buf_4 the router's noise analysis found six or seven of
# them (100 to 140 fF) that a switching neighbour could flip. buf_8 cleared
# all of them.
set block [ord::get_db_block]
set fanout_limit 8
set wire_load 0.00017                       ;# pF a micron, the platform's signal wire
set drive_load 0.02                         ;# pF for each unit of a buffer's drive
set buffer_drives {1 2 4 8 16}
set early_clock 0.5                         ;# ns ahead of the sinks' mean clock
set max_hop 400.0                           ;# um of wire from a tree buffer to a load

proc pin_load {iterm} {
  global pin_loads
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists pin_loads($key)]} {
    set pin_loads($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_loads($key)
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Rows stop at each macro's halo, so a centre that falls on a macro moves to the
# nearest row.
proc legal_point {x y} {
  global macro_boxes
  set inside 0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return [list $x $y]
  }
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

proc wire_length {x y points} {
  set xs [list $x]
  set ys [list $y]
  set star 0
  foreach point $points {
    lassign $point point_x point_y
    lappend xs $point_x
    lappend ys $point_y
    incr star [expr {abs($point_x - $x) + abs($point_y - $y)}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [micron [expr {int(max($span, 0.75 * $star))}]]
}

# The smallest buffer that drives the pins and the wire to them.
proc buffer_for {x y items {least 1}} {
  global wire_load drive_load buffer_drives
  set load [expr {$wire_load * [wire_length $x $y [lmap item $items { lrange $item 1 2 }]]}]
  foreach item $items {
    set load [expr {$load + [pin_load [lindex $item 0]]}]
  }
  foreach drive $buffer_drives {
    if {$drive >= $least && $load <= $drive * $drive_load} {
      break
    }
  }
  return sg13g2_buf_$drive
}

# The SRAM tap cells and the nets already built are held against repair, and
# odb refuses to rewire what is held, so the hold is lifted for the move alone.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set nets [lmap each [list $old_net $net] {
    if {$each eq "NULL"} { continue }
    list $each [$each isDoNotTouch]
  }]
  $inst setDoNotTouch 0
  foreach entry $nets {
    [lindex $entry 0] setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  foreach entry $nets {
    [lindex $entry 0] setDoNotTouch [lindex $entry 1]
  }
}

# Items {iterm x y} split into the given number of groups by repeated halving
# across the longer side.
proc split_groups {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set left [expr {$groups / 2}]
  set cut [expr {round(double([llength $items]) * $left / $groups)}]
  return [concat [split_groups [lrange $sorted 0 $cut-1] $left] [split_groups [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

proc place_buffer {name master x y items} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach item $items {
    move_pin [lindex $item 0] $net
  }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  return [list [$buffer findITerm A] $x $y]
}

# A buffer at the centre of its items. An item farther than the longest hop is
# reached over repeaters spaced evenly on the way, which keeps each wire short
# for its slew and for its exposure to switching neighbours.
proc add_buffer {name x y items} {
  global max_hop
  lassign [legal_point $x $y] x y
  set reached {}
  set index 0
  foreach item $items {
    lassign $item iterm item_x item_y
    set distance [micron [expr {abs($item_x - $x) + abs($item_y - $y)}]]
    set stages [expr {int(ceil($distance / $max_hop)) - 1}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set fraction [expr {double($stage) / ($stages + 1)}]
      lassign [legal_point [expr {round($x + $fraction * ($item_x - $x))}] [expr {round($y + $fraction * ($item_y - $y))}]] hop_x hop_y
      set master [buffer_for $hop_x $hop_y [list $item] 8]
      set item [place_buffer ${name}_hop_${index}_$stage $master $hop_x $hop_y [list $item]]
    }
    lappend reached $item
    incr index
  }
  return [place_buffer $name [buffer_for $x $y $reached] $x $y $reached]
}

proc source_point {net} {
  set driver [driver_of $net]
  if {$driver ne {}} {
    return [pin_point [output_of $driver]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {items} {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]))}]
  return [list $x $y]
}

# Levels of buffers from the items {iterm x y} up to one at the centre of the
# last level. A source farther away reaches that one over a buffer beside it,
# so that the source itself drives one short wire.
proc grow_tree {source_net items tag} {
  global fanout_limit max_hop
  set level 0
  while {[llength $items] > $fanout_limit} {
    incr level
    set groups [expr {([llength $items] + $fanout_limit - 1) / $fanout_limit}]
    set next {}
    set index 0
    foreach group [split_groups $items $groups] {
      lappend next [add_buffer ${tag}_${level}_$index {*}[centre $group] $group]
      incr index
    }
    set items $next
  }
  set top [add_buffer ${tag}_top {*}[centre $items] $items]
  lassign [source_point $source_net] x y
  if {[micron [expr {abs([lindex $top 1] - $x) + abs([lindex $top 2] - $y)}]] > $max_hop / 4} {
    set top [add_buffer ${tag}_entry $x $y [list $top]]
  }
  move_pin [lindex $top 0] $source_net
  $source_net setDoNotTouch 1
}

proc clock_arrival {iterm} {
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    return {}
  }
  set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return {}
  }
  return $value
}

# Registers clocked well ahead of the rest (the SRAM tap registers) have the
# least recovery time, so they get a tree of their own, which is shallower
# than the one that covers the whole die.
proc split_early {items} {
  global early_clock
  set arrivals [dict create]
  foreach item $items {
    set value [clock_arrival [lindex $item 0]]
    if {$value ne {}} {
      dict set arrivals $item $value
    }
  }
  if {[dict size $arrivals] == 0} {
    return [list $items {}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  set early {}
  foreach item $items {
    if {[dict exists $arrivals $item] && [dict get $arrivals $item] < $mean - $early_clock} {
      lappend early $item
    } else {
      lappend late $item
    }
  }
  return [list $late $early]
}

proc build_tree {source_net tag {asynchronous 0}} {
  global fanout_limit
  lassign [tree_below $source_net] sinks repeaters
  if {[llength $sinks] <= $fanout_limit && $repeaters eq {}} {
    return {}
  }

  # Tear down the old buffering
  set straight {}
  set inverted_items {}
  foreach sink $sinks {
    lassign $sink iterm depth inverted
    move_pin $iterm $source_net
    if {$inverted} {
      lappend inverted_items [concat $iterm [pin_point $iterm]]
    } else {
      lappend straight [concat $iterm [pin_point $iterm]]
    }
  }
  foreach repeater $repeaters {
    set net [[output_of $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set early {}
  if {$asynchronous} {
    lassign [split_early $straight] straight early
  }
  if {$straight ne {}} {
    grow_tree $source_net $straight $tag
  }
  if {$early ne {}} {
    grow_tree $source_net $early ${tag}_early
  }
  # Sinks that took the source inverted get one inverter beside the source and
  # a tree of their own behind it.
  if {$inverted_items ne {}} {
    set block [ord::get_db_block]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] ${tag}_invert]
    set inverted_net [odb::dbNet_create $block ${tag}_invert_net]
    [$inverter findITerm Y] connect $inverted_net
    move_pin [$inverter findITerm A] $source_net
    lassign [legal_point {*}[source_point $source_net]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    $inverter setDoNotTouch 1
    grow_tree $inverted_net $inverted_items ${tag}_inverted
  }
  lassign [tree_below $source_net] rebuilt buffers levels
  return [list [llength $sinks] [llength $early] [llength $repeaters] [llength $buffers] $levels]
}

set macro_boxes {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# RESET NETS AND TEST PORTS
set trees {}
set used_tags {}
dict for {root_name synchronisers} [reset_roots] {
  set tag reset_tree_[lindex [lsort $synchronisers] 0]
  set tag [regsub -all {[^A-Za-z0-9_]} $tag _]
  if {$tag in $used_tags} {
    set tag ${tag}_[llength $used_tags]
  }
  lappend used_tags $tag
  lappend trees [$block findNet $root_name] $tag 1
}
foreach port {scan_en test_mode} {
  lappend trees [[$block findBTerm $port] getNet] ${port}_tree 0
}

set report [open $run_dir/reset_tree.rpt w]
foreach {net tag asynchronous} $trees {
  set shape [build_tree $net $tag $asynchronous]
  if {$shape eq {}} {
    set line "[$net getName]: left as it is ($tag)"
  } else {
    lassign $shape sinks early old buffers levels
    set line "[$net getName]: $sinks sinks ($early clocked early), $old repeaters removed, $buffers buffers in up to $levels levels ($tag)"
  }
  puts $report $line
  puts "reset_tree: $line"
}
close $report

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
