# PORT BUFFERS
# Every port that switches gets a buffer of its own, and later repairs keep it.
# Clock ports already drive a tree buffer, and test_mode and scan_en are constant
# in each mode.
set_opt_config -keep_port_buffers 1
buffer_ports

# ROOT CLOCK GATES
# The four root gates and the registers that drive their enables go to the point
# where core_clk enters the band, so the gates take their clock before any tree
# buffer and each enable stays one short hop.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set entry_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $port_x && $port_x < [$box xMax]} {
    lappend entry_rows [list [$box yMin] [$box xMin] [$row getOrient]]
  }
}
set entry_rows [lsort -integer -index 0 $entry_rows]
if {[llength $entry_rows] < 4} {
  error "cts: no rows above the core_clk pin"
}

set site_width [ord::microns_to_dbu 0.48]
set row_index 0
set entry_cells {}
foreach gate [lsort [lmap inst [$block getInsts] {
    if {![string match u_cg_*.u_cell [$inst getName]]} { continue }
    set inst
  }]] {
  lassign [lindex $entry_rows $row_index] y row_x orient
  set enable_net [[$gate findITerm GATE] getNet]
  set enable_flop {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_flop [$iterm getInst]
    }
  }
  set x [expr {$row_x + (($port_x - $row_x) / $site_width) * $site_width}]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$enable_flop ne {} && [$enable_flop findITerm CLK] ne "NULL"} {
    set flop_x [expr {$x - [[$enable_flop getMaster] getWidth] - 2 * $site_width}]
    $enable_flop setOrient $orient
    $enable_flop setLocation $flop_x $y
    $enable_flop setPlacementStatus PLACED
  }
  lappend entry_cells $gate $enable_flop
  puts "cts: [$gate getName] and its enable register placed at the core_clk entry"
  incr row_index
}
detailed_placement

# The tree builder would otherwise move the gates toward their loads.
foreach inst $entry_cells {
  if {$inst ne {}} {
    $inst setPlacementStatus FIRM
  }
}

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built. They are hung on an early tap
# afterwards, so their input hold is met by clock skew and not by delay cells.
set sram_clock [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  dict set sram_clock [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# INPUT PORT REGISTERS
# An input's hold budget counts from the registers' mean arrival, so a first
# register at or after the mean needs a hold cell. Each one asks the tree for
# 0.2 ns less latency, which keeps it within the port skew limit of 0.3 ns.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {_clk$|_rst_n$|^test_mode$|^scan_en$} [$bterm getName]]} {
    continue
  }
  set queue [list [$bterm getNet] 0]
  while {$queue ne {}} {
    set queue [lassign $queue net depth]
    if {$net eq "NULL" || $depth > 6} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
foreach name [dict keys $port_registers] {
  set_clock_latency -0.2 [get_pins $name/CLK]
}
puts "cts: [dict size $port_registers] input port registers asked to come 0.2 ns early"

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
# The latencies asked for above are built as skew and then dropped.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -latency_as_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING QUERIES
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return {}
}

# Tree nets below a net, through buffers and inverters, that carry the clock in its
# own polarity and have room for one more load: {net driver arrival x y}.
proc tree_taps {source} {
  set found {}
  set queue [list $source 0]
  while {$queue ne {}} {
    set queue [lassign $queue net inverted]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sram_clock_* [$inst getName]]} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
      }
    }
    set driver [lindex [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      $iterm getInst
    }] 0]
    if {!$inverted && $driver ne {} && $loads < 8} {
      lassign [$driver getLocation] x y
      lappend found [list $net $driver [rise_arrival [output_pin $driver]] $x $y]
    }
  }
  return $found
}

proc nearest_tap {taps x y wanted per_micron} {
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver arrival tap_x tap_y
    set distance [micron [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs($arrival + $per_micron * $distance - $wanted) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best [concat $tap $distance]
      set best_cost $cost
    }
  }
  return $best
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk]
# The lead is set a little over 1 ns, because routed long taps come out faster
# than their placement estimate and the fast corner keeps only about 40% of it.
set sram_lead 1.1
set target [expr {$register_mean - $sram_lead}]
puts [format "cts: core_clk registers' mean latency %.3f ns, SRAM target %.3f ns" $register_mean $target]

# CLOCK BALANCE
# In shift mode the three clocks come from one source, so every crossing and every
# scan link between domains is an ordinary path. The pixel and fabric trees are
# shorter than the core tree, and a buffer chain ahead of each root brings their
# registers to the core mean, which spares hold repair on those paths.
foreach clock {pix_clk fab_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set shortfall [expr {$register_mean - [mean_clock_arrival $clock]}]
  if {$shortfall < 0.1} {
    continue
  }
  set roots [lmap iterm [$port_net getITerms] { set iterm }]
  set root_pin "[[[lindex $roots 0] getInst] getName]/[[[lindex $roots 0] getMTerm] getName]"
  set wanted [expr {[rise_arrival $root_pin] + $shortfall}]
  set root [[lindex $roots 0] getInst]
  lassign [$root getLocation] root_x root_y
  set delayed [odb::dbNet_create $block clock_balance_${clock}]
  $delayed setSigType CLOCK
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $delayed
  }
  set chain_input $port_net
  for {set stage 0} {$stage < 20} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_balance_${clock}_$stage]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_input
    [$buffer findITerm X] connect $delayed
    estimate_parasitics -placement
    if {[rise_arrival $root_pin] >= $wanted - 0.03 || $stage == 19} {
      break
    }
    [$buffer findITerm X] disconnect
    set chain_input [odb::dbNet_create $block clock_balance_net_${clock}_$stage]
    $chain_input setSigType CLOCK
    [$buffer findITerm X] connect $chain_input
  }
  puts [format "cts: %s takes %d buffers ahead of its root, registers' mean latency now %.3f ns" \
    $clock [expr {$stage + 1}] [mean_clock_arrival $clock]]
}

# BLEND GATE
# The tile SRAMs hang on u_cg_blend, which the tree clocks late to balance the
# blender's registers. The gate takes an earlier tree net instead, and a buffer
# chain behind it gives those registers the time back.
set gate [$block findInst u_cg_blend.u_cell]
set gate_output [[$gate findITerm GCLK] getNet]
set gate_arrival [rise_arrival u_cg_blend.u_cell/GCLK]
# The two tap buffers and their wire to the tile SRAMs take about 0.5 ns.
set advance [expr {$gate_arrival - ($target - 0.5)}]
if {$advance > 0.05} {
  set clock_input [$gate findITerm CLK]
  set old_input [rise_arrival u_cg_blend.u_cell/CLK]
  lassign [$gate getLocation] gate_x gate_y
  set tap [nearest_tap [tree_taps [[$block findBTerm core_clk] getNet]] $gate_x $gate_y [expr {$old_input - $advance}] 0.0002]
  $clock_input disconnect
  $clock_input connect [lindex $tap 0]

  set loads [lmap iterm [$gate_output getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }]
  set delayed [odb::dbNet_create $block sram_clock_blend_delayed]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set chain_input $gate_output
  for {set stage 0} {$stage < 12} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] sram_clock_blend_delay_$stage]
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_input
    [$buffer findITerm X] connect $delayed
    estimate_parasitics -placement
    set regained [rise_arrival sram_clock_blend_delay_$stage/X]
    if {$regained >= $gate_arrival - 0.05 || $stage == 11} {
      break
    }
    [$buffer findITerm X] disconnect
    set chain_input [odb::dbNet_create $block sram_clock_blend_chain_$stage]
    $chain_input setSigType CLOCK
    [$buffer findITerm X] connect $chain_input
  }
  puts [format "cts: u_cg_blend clocked %.3f ns earlier, %d buffers behind it give %.3f ns back" \
    [expr {$gate_arrival - [rise_arrival u_cg_blend.u_cell/GCLK]}] [expr {$stage + 1}] \
    [expr {$regained - [rise_arrival u_cg_blend.u_cell/GCLK]}]]
}

# EARLY SRAM TAPS
# Each SRAM gets a buffer on the tree net whose arrival, plus two buffers and
# their wire, lands nearest to the registers' mean latency less the SRAM lead. The
# second buffer sits halfway to the SRAM, so a long tap keeps a sharp edge. The
# tap is measured and the wire estimate corrected until the same tap comes back.
set tap_index 0
dict for {name source_name} $sram_clock {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set taps [tree_taps [$block findNet $source_name]]
  if {$source_name eq [$gate_output getName]} {
    lappend taps [list $gate_output $gate [rise_arrival u_cg_blend.u_cell/GCLK] {*}[$gate getLocation]]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_tap_$tap_index]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_repeat_$tap_index]
  set middle_net [odb::dbNet_create $block sram_clock_middle_$tap_index]
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$tap_index]
  $middle_net setSigType CLOCK
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $middle_net
  [$repeater findITerm A] connect $middle_net
  [$repeater findITerm X] connect $tap_net
  $clock_pin connect $tap_net
  set per_micron 0.0003
  set offset 0.3
  set chosen {}
  for {set try 0} {$try < 5} {incr try} {
    set tap [nearest_tap $taps $pin_x $pin_y [expr {$target - $offset}] $per_micron]
    lassign $tap net driver arrival x y distance
    if {$net eq $chosen} {
      break
    }
    set chosen $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $repeater setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $repeater setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set latency [rise_arrival $name/A_CLK]
    puts [format "cts: %s on %s (%.3f ns, %.0f um), clock %.3f ns" $name [$net getName] $arrival $distance $latency]
    if {abs($latency - $target) < 0.08} {
      break
    }
    if {$distance > 100} {
      set per_micron [expr {max(0.0, ($latency - $arrival - $offset) / $distance)}]
    } else {
      set offset [expr {$latency - $arrival}]
    }
  }
  incr tap_index
}

# HAND-BUILT CLOCK CELLS
# Later repairs keep these as built, so the leads and balances above hold.
foreach inst [$block getInsts] {
  if {[regexp {^(sram_clock|clock_balance)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency > $run_dir/cts_latency.rpt
