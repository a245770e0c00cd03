source [file dirname [info script]]/../flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc micron {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINE AND UTILIZATION
# Starting utilization is 53% at synthesis; scan flops and repair may add to it
# at placement, never take from it.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > 0.002} {
  fail [format "die aspect %.4f, expected %.1f" $aspect $die_aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" [micron [$die dx]] [micron [$die dy]] $aspect]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$target_utilization != 0.53} {
  fail "flow setting target_utilization is $target_utilization, not 0.53"
} elseif {$utilization < $target_utilization - 0.005 || $utilization > 0.75} {
  fail [format "utilization %.1f%% is outside 53%% to 75%%" [expr {100 * $utilization}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
}

# MACROS
# North strip and tile_p face south in R0, south strip and tile_q face north in MX.
set expected {
  *full_a_even* R0 north  *full_b_even* R0 north  *pyr_a_even* R0 north  *pyr_b_even* R0 north
  *full_a_odd* MX south   *full_b_odd* MX south   *pyr_a_odd* MX south   *pyr_b_odd* MX south
  *tile_p* R0 band        *tile_q* MX band
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
set box_of {}
foreach {pattern orientation place} $expected {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  dict set box_of $pattern $box
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], expected $orientation"
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set third [expr {[$core dy] / 3.0}]
  set where [expr {$middle > [$core yMin] + 2 * $third ? "north" : ($middle < [$core yMin] + $third ? "south" : "band")}]
  if {$where ne $place} {
    fail "[$inst getName] lies in the $where, expected $place"
  }
}
if {[dict size $box_of] == 10} {
  foreach {outer inner side} {*pyr_a_even* *full_a_even* north *pyr_b_even* *full_b_even* north *pyr_a_odd* *full_a_odd* south *pyr_b_odd* *full_b_odd* south} {
    set outer_box [dict get $box_of $outer]
    set inner_box [dict get $box_of $inner]
    set channel [expr {$side eq "north" ? [micron [expr {[$outer_box yMin] - [$inner_box yMax]}]] : [micron [expr {[$inner_box yMin] - [$outer_box yMax]}]]}]
    if {$channel < 80.0} {
      fail [format "pyramid channel %s to %s is %.1f um, under 80" $outer $inner $channel]
    }
  }
  set tile_p [dict get $box_of *tile_p*]
  set tile_q [dict get $box_of *tile_q*]
  set east_margin [micron [expr {[$core xMax] - [$tile_p xMax]}]]
  if {[$tile_p yMin] <= [$tile_q yMax] || abs($east_margin - $fabric_margin) > 1.0} {
    fail [format "tile_p must sit above tile_q, %.0f um from the east edge of the core" $fabric_margin]
  } else {
    pass [format "macros in place, tile channel %.1f um" [micron [expr {[$tile_p yMin] - [$tile_q yMax]}]]]
  }
}

# KEEP-OUTS
# No standard cell may sit within a halo of a macro.
if {$macro_halo < 40.0} {
  fail "flow setting macro_halo is $macro_halo um, under 40"
}
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$intruders == 0} {
  pass "no cell in a macro halo, $soft soft blockages"
}
if {$soft < 5} {
  fail "$soft soft blockages over the channels, expected 5"
}

# PINS
set sides {
  west  {s_frame_* pix_clk pix_rst_n}
  east  {s_tile_* m_tile_* m_result_* fab_clk fab_rst_n}
  south {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : ([$box yMin] == [$die yMin] ? "south" : "north"))}]
  set wanted {}
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted ne $side} {
    if {[incr misplaced] <= 5} {
      fail "pin $name is on the $side edge, expected $wanted"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
        fail "pin $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set clock_x [micron [[[$block findBTerm core_clk] getBBox] xMin]]
if {[dict size $box_of] == 10} {
  set gap_x0 [micron [[dict get $box_of *full_a_odd*] xMax]]
  set gap_x1 [micron [[dict get $box_of *full_b_odd*] xMin]]
  if {$clock_x < $gap_x0 || $clock_x > $gap_x1} {
    fail "core_clk at x $clock_x um is not between the south strip's columns"
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge, core_clk at x $clock_x um"
}

# ROUTING LAYERS
# Signals use Metal2 to Metal5, supply straps Metal5 and TopMetal1, and TopMetal2 stays free.
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} {
  fail "flow setting signal_layers $signal_layers, clock_layers $clock_layers"
}
set wrong_layers 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {Metal2 Metal3 TopMetal2}} {
        if {[incr wrong_layers] <= 5} {
          fail "supply net [$net getName] has a strap on [$layer getName]"
        }
      }
    }
  }
}
set def [open $::env(CHECK_DEF)]
set in_nets 0
foreach line [split [read $def] \n] {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (TopMetal\d)} $line -> layer]} {
    if {[incr wrong_layers] <= 5} {
      fail "a signal wire runs on $layer"
    }
  }
}
close $def
if {$wrong_layers == 0} {
  pass "supply on Metal1, Metal4 to TopMetal1 only, no signal above Metal5, setting $signal_layers"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD pins and lockup latches
# to its scan_out port.
# Unused spare flops, whose scan input is still on their group's tie cell, stand
# outside the chains.
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  if {[string match spare_*_flop_* [$inst getName]] && [$scan_in getNet] ne "NULL"
      && [string match spare_*_low_* [[$scan_in getNet] getName]]} {
    incr spare_flops
    continue
  }
  incr scan_flops
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [$source findITerm SCD] ne "NULL" &&
        [clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]} {
      return 1
    }
  }
  return 0
}

set lengths {}
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set current [lindex $nets $index]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_latch)} {
          lappend next $inst
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
          set output [$inst findITerm X]
          if {$output eq "NULL"} {
            set output [$inst findITerm Y]
          }
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        fail "chain $chain splits after $length flops"
      }
      break
    }
    set next [lindex $next 0]
    if {[$next findITerm SCD] ne "NULL"} {
      incr length
      set last $next
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[first_stage $last]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchroniser"
  }
  lappend lengths $length
  incr traced $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$traced != $scan_flops} {
  fail "the chains hold $traced of $scan_flops scan flops"
}
if {$shortest == 0 || $longest > 1.10 * $shortest} {
  fail "chain lengths $lengths differ by more than 10%"
} else {
  pass "$scan_chains chains of $lengths flops hold all $scan_flops scan flops, $spare_flops unused spare flops outside"
}

if {$failures} {
  puts "layout check: $failures failures"
  exit 1
}
puts "layout check: passed"
