# QUERIES
proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

# CLOCK QUERIES
# The clock port that a clock net traces back to, through buffers, inverters and
# clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
  }
  return {}
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# FILL MARGIN
# Grounded fill took up to 0.75 ns from the SRAM tap enables, whose registers
# stand at the SRAM clock pins far from their logic, so repair works to 0.5 ns
# more setup on them. A pin's uncertainty replaces its clock's, so the figure
# holds the core clock's 0.261 ns too.
proc fill_margin {action} {
  set_mode func
  set tap_pins [get_pins *.tap_enable*/CLK]
  if {[llength $tap_pins] != 10} {
    error "fill margin: [llength $tap_pins] tap enable clock pins, not 10"
  }
  if {$action eq "set"} {
    set_clock_uncertainty -setup [expr {0.261 + 0.5}] $tap_pins
  } else {
    unset_clock_uncertainty -setup $tap_pins
  }
}

# TIE CELLS OF A MOVED CELL
# A cell moved after placement takes its tie cells along. A tie net shared with
# other loads keeps its cell, and the moved cell gets a tie cell of its own.
proc carry_ties {inst} {
  global tie_cells
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  set carried 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set tie [driver_of $net]
    if {$tie eq {} || [[$tie getMaster] getName] ni $tie_cells} {
      continue
    }
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
      set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
      set tie [odb::dbInst_create $block [$tie getMaster] ${name}_tie_[$iterm getId]]
      set net [odb::dbNet_create $block ${name}_tie_net_[$iterm getId]]
      $iterm disconnect
      $iterm connect $net
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $net
        }
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    incr carried
  }
  return $carried
}

# Tie cells left more than 8 um clear of the one cell that they hold are moved
# beside it, for legalization to follow. Fixed ties stay. After the last
# legalization, a load still 25 um off, fixed or not, joins a tie cell beside
# it instead.
proc follow_ties {{rejoin 0}} {
  global tie_cells
  set moved 0
  foreach tie [[ord::get_db_block] getInsts] {
    if {[[$tie getMaster] getName] ni $tie_cells || (!$rejoin && [$tie getPlacementStatus] ne "PLACED")} {
      continue
    }
    set loads {}
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm getInst] ne $tie} {
            lappend loads [$iterm getInst]
          }
        }
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] isBlock]} {
      continue
    }
    set load [lindex $loads 0]
    lassign [$tie getLocation] tie_x tie_y
    lassign [$load getLocation] load_x load_y
    set gap [expr {max(0, $tie_x - $load_x - [[$load getMaster] getWidth], $load_x - $tie_x - [[$tie getMaster] getWidth])}]
    if {$gap + abs($tie_y - $load_y) <= [ord::microns_to_dbu [expr {$rejoin ? 25 : 8}]]} {
      continue
    }
    if {$rejoin} {
      # The load takes the nearest tie cell of the same kind instead, if one
      # stands within 8 um of it.
      set nearest {}
      foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $tie || [$other getMaster] ne [$tie getMaster]} {
          continue
        }
        lassign [$other getLocation] other_x other_y
        set distance [expr {max(0, $other_x - $load_x - [[$load getMaster] getWidth], $load_x - $other_x - [[$other getMaster] getWidth]) + abs($other_y - $load_y)}]
        if {$distance <= [ord::microns_to_dbu 8] && ($nearest eq {} || $distance < [lindex $nearest 0])} {
          set nearest [list $distance $other]
        }
      }
      if {$nearest eq {}} {
        continue
      }
      set other [lindex $nearest 1]
      set target_net {}
      foreach output [$other getITerms] {
        if {[$output isOutputSignal]} {
          set target_net [$output getNet]
        }
      }
      if {$target_net eq {} || $target_net eq "NULL"} {
        continue
      }
      set old_net [[lindex [lmap iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set iterm
      }] 0] getNet]
      # Held spares and tie nets are released only for the reconnection.
      set held [list [$load isDoNotTouch] [$target_net isDoNotTouch]]
      $load setDoNotTouch 0
      $target_net setDoNotTouch 0
      $old_net setDoNotTouch 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm getInst] ne $tie} {
          $iterm disconnect
          $iterm connect $target_net
        }
      }
      $load setDoNotTouch [lindex $held 0]
      $target_net setDoNotTouch [lindex $held 1]
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr moved
      continue
    }
    $tie setLocation [expr {$load_x + [[$load getMaster] getWidth]}] $load_y
    incr moved
  }
  return $moved
}

# Each SRAM's clock gate, and the register that drives its enable: {macro gate register}.
proc sram_tap_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [driver_of [[$inst findITerm A_CLK] getNet]]
    if {$gate eq {} || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    # Repair may have put buffers on the enable.
    set register [driver_of [[$gate findITerm GATE] getNet]]
    for {set depth 0} {$depth < 8 && $register ne {} && [string match sg13g2_buf_* [[$register getMaster] getName]]} {incr depth} {
      set register [driver_of [[$register findITerm A] getNet]]
    }
    if {$register eq {} || [$register findITerm CLK] eq "NULL"} {
      error "[$gate getName]: its enable does not come straight from a register"
    }
    lappend found [list $inst $gate $register]
  }
  return $found
}

# CONSTRAINT CHECKS
# While the constraints are read, a query that matches nothing is an error rather
# than a warning, so a stale name can't drop a constraint silently.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {$args eq {} || "-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[::loose_QUERY -quiet {*}$options $pattern] eq {}} {
          error "QUERY $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

proc check_constraints {report} {
  set clean [check_setup -unconstrained_endpoints -no_clock -generated_clocks -verbose > $report]
  if {!$clean} {
    error "constraints: unconstrained endpoints or unclocked registers, see $report"
  }
}

# SUPPLY CHECK
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {[incr open] <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# FANOUT TREE QUERIES
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The net that drives a net through repeaters, and whether it arrives inverted: {net inverted}.
proc through_repeaters_back {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_repeater $driver]} {
      return [list $net $inverted]
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no end to the repeaters ahead of [$net getName]"
}

# What a net reaches through repeaters: {sinks repeaters levels}, each sink as
# {iterm depth inverted}, where depth counts the repeaters ahead of it.
proc tree_below {net} {
  set sinks {}
  set repeaters {}
  set levels 0
  set queue [list $net 0 0]
  while {$queue ne {}} {
    set queue [lassign $queue net depth inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set output [output_of $inst]
        if {$output ne {} && [$output getNet] ne "NULL"} {
          set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
          lappend queue [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]
        }
        continue
      }
      lappend sinks [list $iterm $depth $inverted]
      set levels [expr {max($levels, $depth)}]
    }
  }
  return [list $sinks $repeaters $levels]
}

# Whether a net comes from input ports alone, through repeaters and a few
# gates (a reset may be the AND of two ports).
proc from_input_ports {net {depth 0}} {
  lassign [through_repeaters_back $net] net
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq {} || $depth >= 3 || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {![from_input_ports [$iterm getNet] [expr {$depth + 1}]]} {
        return 0
      }
      incr inputs
    }
  }
  return [expr {$inputs > 0}]
}

# RESET QUERIES
# A reset synchroniser's second stage takes the first stage's output, the first
# stage takes a tie-high, and both are reset from input ports. Its reset net
# starts at each gate that joins that output with test_mode, which is the
# bypass. Result: {net_name {synchroniser ...}}.
proc reset_roots {} {
  set block [ord::get_db_block]
  set test_mode_nets {}
  set queue [list [[$block findBTerm test_mode] getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    lappend test_mode_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [[output_of [$iterm getInst]] getNet]
      }
    }
  }

  set stages {}
  foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    set reset [$inst findITerm RESET_B]
    if {$data eq "NULL" || $reset eq "NULL" || [$data getNet] eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set first [driver_of [lindex [through_repeaters_back [$data getNet]] 0]]
    if {$first eq {} || [$first findITerm D] eq "NULL" || [[$first findITerm D] getNet] eq "NULL"} {
      continue
    }
    set constant [driver_of [lindex [through_repeaters_back [[$first findITerm D] getNet]] 0]]
    if {$constant eq {} || [[$constant getMaster] getName] ne "sg13g2_tiehi"} {
      continue
    }
    if {[from_input_ports [$reset getNet]] && [from_input_ports [[$first findITerm RESET_B] getNet]]} {
      lappend stages $inst
    }
  }
  if {$stages eq {}} {
    error "no reset synchroniser found"
  }

  set roots [dict create]
  foreach stage $stages {
    set synchroniser [regsub {\.[^.]*$} [$stage getName] {}]
    foreach sink [lindex [tree_below [[$stage findITerm Q] getNet]] 0] {
      set gate [[lindex $sink 0] getInst]
      set output [output_of $gate]
      if {$output eq {} || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] in $test_mode_nets} {
          dict lappend roots [[$output getNet] getName] $synchroniser
          break
        }
      }
    }
  }
  return $roots
}

# SPARES
# Repair, the ECO and the noise repair leave the spare groups alone. The clock
# gate and flops of a group are held only once the trees are built, because the
# tree builder stops on a held sink.
proc hold_spares {which} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {$which eq "logic" && [regexp {_(flop_[01]|gate)$} [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}
