# SPARES
# The spare groups keep the places that their sites were chosen for. Left free,
# the legalization below moved the groups of the pyramid channels by up to 165 um
# to make room for the SRAM tap registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, and later repairs keep it.
# Clock ports already drive a tree buffer, and test_mode and scan_en are constant
# in each mode.
set_opt_config -keep_port_buffers 1
buffer_ports

# ROOT CLOCK GATES
# Each root gate and the register that drives its enable go to the rows nearest
# the port of its own clock, so the gate takes its clock before any tree buffer
# and the enable stays one short hop.
set block [ord::get_db_block]
set site_width [ord::microns_to_dbu 0.48]
set used_rows [dict create]
set carried_ties 0
set entry_cells {}
foreach gate [lsort [lmap inst [$block getInsts] {
    if {![string match u_cg_*.u_cell [$inst getName]]} { continue }
    set inst
  }]] {
  set port_name [clock_port [[$gate findITerm CLK] getNet]]
  if {$port_name eq {}} {
    error "cts: no clock port drives [$gate getName]"
  }
  set port_box [[$block findBTerm $port_name] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set enable_flop [driver_of [[$gate findITerm GATE] getNet]]
  if {$enable_flop ne {} && [$enable_flop findITerm CLK] eq "NULL"} {
    set enable_flop {}
  }
  set room [expr {[[$gate getMaster] getWidth] + 8 * $site_width + \
    ($enable_flop eq {} ? 0 : [[$enable_flop getMaster] getWidth])}]

  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken [expr {[dict exists $used_rows [$row getName]] ? [dict get $used_rows [$row getName]] : 0}]
    if {[$box dx] < ($taken + 1) * $room} {
      continue
    }
    # Gates that share a row stand side by side, the later ones to the east.
    set x [expr {max([$box xMin] + $room - [[$gate getMaster] getWidth], min($port_x, [$box xMax] - ($taken + 1) * $room)) + $taken * $room}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($x - $port_x) + abs([$box yMin] - $port_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $row $x [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "cts: no free row near $port_name for [$gate getName]"
  }
  lassign $best row x y orient
  dict incr used_rows [$row getName]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr carried_ties [carry_ties $gate]
  if {$enable_flop ne {}} {
    set flop_x [expr {$x - [[$enable_flop getMaster] getWidth] - 2 * $site_width}]
    $enable_flop setOrient $orient
    $enable_flop setLocation $flop_x $y
    $enable_flop setPlacementStatus PLACED
    incr carried_ties [carry_ties $enable_flop]
  }
  lappend entry_cells $gate $enable_flop
  puts [format "cts: %s and its enable register placed %.0f um from %s" \
    [$gate getName] [micron $best_distance] $port_name]
}
detailed_placement

# The tree builder would otherwise move the gates toward their loads.
foreach inst $entry_cells {
  if {$inst ne {}} {
    $inst setPlacementStatus FIRM
  }
}

# SRAM CLOCK PINS
# The SRAMs' clock gates, with their enable registers and the lockup latches that
# follow those in the scan chains, leave the tree while it is built. They are hung
# on an early tap afterwards, so the SRAM input hold is met by clock skew and not
# by delay cells. The SRAM's own clock pin stays on its gate.
set sram_clock [dict create]
set tap_sinks [dict create]
foreach entry [sram_tap_gates] {
  lassign $entry macro tap_gate tap_register
  set sinks [list [$tap_gate findITerm CLK] [$tap_register findITerm CLK]]
  foreach latch [$block getInsts] {
    if {[string match scan_lockup_tap_* [$latch getName]] && [[$latch getMaster] getName] eq $lockup_latch} {
      set source [driver_of [[$latch findITerm D] getNet]]
      while {$source ne {} && [string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set source [driver_of [[$source findITerm A] getNet]]
      }
      if {$source eq $tap_register} {
        lappend sinks [$latch findITerm GATE_N]
      }
    }
  }
  dict set sram_clock [$macro getName] [[[$tap_gate findITerm CLK] getNet] getName]
  dict set tap_sinks [$macro getName] [list $tap_gate $tap_register $sinks]
  foreach iterm $sinks {
    $iterm disconnect
  }
}
set macros [llength [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set inst
}]]
if {[dict size $sram_clock] != $macros} {
  error "cts: [dict size $sram_clock] of $macros SRAMs have their own clock gate"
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
# Clusters may span 150 um, so the sparse sinks of the trees that run in idle
# share fewer leaf buffers. The latencies asked for above are built as skew and
# then dropped.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.3 -latency_as_skew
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
# own polarity and have room for more loads: {net driver arrival x y}.
proc tree_taps {source {room 1}} {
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
    if {!$inverted && $driver ne {} && $loads + $room <= 8} {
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

# CLOCK BALANCE
# A buffer chain between a clock port and its tree delays every register of
# that clock, while the chain's own nets stay early and serve as SRAM taps.
proc delay_clock_root {clock amount} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set roots [lmap iterm [$port_net getITerms] { set iterm }]
  set root_pin "[[[lindex $roots 0] getInst] getName]/[[[lindex $roots 0] getMTerm] getName]"
  set wanted [expr {[rise_arrival $root_pin] + $amount}]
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

# The farthest SRAM lies about 1.9 mm from the core clock's root, and its tap with
# the gate and three buffers adds about 1.2 ns to the earliest tree net (about
# 0.15 ns). With a lead of 1.1 ns the core registers need a mean latency of about
# 2.45 ns, and the chain's nets, 0.1 ns apart and each with room for six taps, then
# reach every SRAM. The root gates keep most registers off the ungated tree, which
# comes out shallower than that, so the chain makes up the difference.
set core_mean_floor 2.5
if {$register_mean < $core_mean_floor - 0.05} {
  delay_clock_root core_clk [expr {$core_mean_floor - $register_mean}]
  set register_mean [mean_clock_arrival core_clk]
}
set target [expr {$register_mean - $sram_lead}]
puts [format "cts: core_clk registers' mean latency %.3f ns, SRAM target %.3f ns" $register_mean $target]

# In shift mode the three clocks come from one source, so every crossing and every
# scan link between domains is an ordinary path. The pixel and fabric trees are
# shorter than the core tree, and a chain brings their registers to the core mean,
# which spares hold repair on those paths.
foreach clock {pix_clk fab_clk} {
  set shortfall [expr {$register_mean - [mean_clock_arrival $clock]}]
  if {$shortfall >= 0.1} {
    delay_clock_root $clock $shortfall
  }
}

# BLEND GATE COPY
# The tile SRAMs hang on u_cg_blend, which the tree clocks late to balance the
# blender's registers. A copy of the gate with the same enable and test enable
# takes the earliest tree net instead and clocks only the tile SRAM taps, so the
# blender's registers keep their balanced tree. A buffer chain behind the moved
# gate would track the tree at one corner only and cost hold repair at the other.
set gate [$block findInst u_cg_blend.u_cell]
set gate_output [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
set blend_copy [odb::dbInst_create $block [$gate getMaster] blend_tap_gate]
foreach pin {GATE SCE} {
  [$blend_copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
}
set blend_copy_output [odb::dbNet_create $block blend_tap_clock]
$blend_copy_output setSigType CLOCK
[$blend_copy findITerm GCLK] connect $blend_copy_output
$blend_copy setOrient [$gate getOrient]
$blend_copy setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
$blend_copy setPlacementStatus PLACED
# The tap to the tile SRAMs, about 2 mm with two buffers and each SRAM's own
# gate, takes about 1 ns, and the copy itself about 0.15 ns.
set tap [nearest_tap [tree_taps [[$block findBTerm core_clk] getNet]] $gate_x $gate_y [expr {$target - 1.15}] 0.0002]
[$blend_copy findITerm CLK] connect [lindex $tap 0]
detailed_placement
estimate_parasitics -placement
puts [format "cts: copy of u_cg_blend on %s (%.3f ns), clock out %.3f ns, u_cg_blend clock out %.3f ns" \
  [[lindex $tap 0] getName] [lindex $tap 2] [rise_arrival blend_tap_gate/GCLK] \
  [rise_arrival u_cg_blend.u_cell/GCLK]]

# EARLY SRAM TAPS
# Each SRAM gets a buffer on the tree net whose arrival, plus three buffers, their
# wire and the SRAM's clock gate, lands nearest to the registers' mean latency less
# the SRAM lead, so the lead is kept at the macro pin. Repeaters split the way to
# the SRAM evenly, two of them or three beyond 1.5 mm, the last one a strong
# buffer. A tap of 1.9 mm with one repeater halfway left 164 ps of slew at the
# enable register's lockup latch, and one of 2.2 mm with two left 155 ps, against
# the 150 ps allowed. The gate, its enable
# register and that register's lockup latch sit at the SRAM's clock pin, where the
# enable's logic is. The tap is measured and the wire estimate corrected until the
# same tap comes back.
set core_box [[$block findBTerm core_clk] getBBox]
set core_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set core_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set banks_gate [$block findInst u_cg_banks.u_cell]
set banks_output [[$banks_gate findITerm GCLK] getNet]
set tap_index 0
dict for {name source_name} $sram_clock {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [dict get $tap_sinks $name] tap_gate tap_register sinks
  set copy {}
  set offset 0.5
  if {$source_name eq [$gate_output getName]} {
    set taps [list [list $blend_copy_output $blend_copy [rise_arrival blend_tap_gate/GCLK] {*}[$blend_copy getLocation]]]
  } elseif {$source_name eq [$banks_output getName]} {
    # A frame bank's tap starts at its own copy of the banks' root gate, so the
    # repeaters are quiet while the banks are shut. The copy takes the early
    # tree net and stands at the head of the tap.
    set copy [odb::dbInst_create $block [$banks_gate getMaster] banks_tap_gate_$tap_index]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$banks_gate findITerm $pin] getNet]
    }
    set copy_output [odb::dbNet_create $block banks_tap_clock_$tap_index]
    $copy_output setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_output
    set taps [tree_taps [[$block findBTerm core_clk] getNet]]
    set offset 0.65
  } else {
    set taps [tree_taps [$block findNet $source_name]]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_tap_$tap_index]
  if {$copy ne {}} {
    [$buffer findITerm A] connect $copy_output
  }
  set reach [micron [expr {abs($pin_x - $core_x) + abs($pin_y - $core_y)}]]
  set stages [expr {$reach > 1500 ? 3 : 2}]
  set repeaters {}
  set chain_net [odb::dbNet_create $block sram_clock_middle_$tap_index]
  $chain_net setSigType CLOCK
  [$buffer findITerm X] connect $chain_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clock_repeat_${tap_index}_$stage]
    [$repeater findITerm A] connect $chain_net
    set chain_net [odb::dbNet_create $block [expr {$stage == $stages ? "sram_clock_tap_net_$tap_index" : "sram_clock_middle_${tap_index}_$stage"}]]
    $chain_net setSigType CLOCK
    [$repeater findITerm X] connect $chain_net
    lappend repeaters $repeater
  }
  set tap_net $chain_net
  # The gate and its register were fixed at the pin before placement. A cell
  # that stands farther off is brought to the pin with its tie cells.
  set cell_x [expr {int($pin_x)}]
  foreach iterm $sinks {
    $iterm connect $tap_net
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] eq "FIRM" || abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 50]} {
      continue
    }
    $inst setLocation $cell_x [expr {int($pin_y)}]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    incr carried_ties [carry_ties $inst]
  }
  set per_micron 0.0003
  set chosen {}
  for {set try 0} {$try < 5} {incr try} {
    set tap [nearest_tap $taps $pin_x $pin_y [expr {$target - $offset}] $per_micron]
    lassign $tap net driver arrival x y distance
    if {$net eq $chosen} {
      break
    }
    set chosen $net
    if {$copy eq {}} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
    } else {
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect $net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      $buffer setLocation [expr {$x + [[$copy getMaster] getWidth]}] $y
    }
    $buffer setPlacementStatus PLACED
    set stage 0
    foreach repeater $repeaters {
      set fraction [expr {double([incr stage]) / ($stages + 1)}]
      $repeater setLocation [expr {int($x + $fraction * ($pin_x - $x))}] [expr {int($y + $fraction * ($pin_y - $y))}]
      $repeater setPlacementStatus PLACED
    }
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
puts "cts: $carried_ties tie cells moved with their loads"

# HAND-BUILT CLOCK CELLS
# Later repairs keep these as built, so the leads and balances above hold. The
# blend gate's copy is left to them, and its test enable joins the scan_en tree
# that the next step builds.
foreach inst [$block getInsts] {
  if {[regexp {^(sram_clock|clock_balance)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
dict for {name entry} $tap_sinks {
  foreach iterm [lindex $entry 2] {
    [$iterm getInst] setDoNotTouch 1
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency > $run_dir/cts_latency.rpt
