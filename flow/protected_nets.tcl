# PROTECTED NETS
# Nets on which a glitch does harm at any time, by class:
#   reset_port   the raw reset ports
#   test_mode    test_mode and its repeaters
#   reset_tree   the combinational fan-in of every asynchronous set or reset pin
#   reset_tie    the tie cells' nets on the set and reset pins of registers with none
#   clock_root   the fan-in of every clock pin above the leaf level (buffer, gate)
#   crossing     the fan-in of every synchroniser's first stage
# and, for the noise report only, the unprotected classes
#   scan_enable  scan_en and its repeaters (timed in both modes)
#   clock_leaf   clock nets that drive register and macro clock pins alone
#   data         every other signal net
# A net in more than one class takes the first one above.

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc is_signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}}]
}

# Nets in the combinational fan-in of a pin, up to register outputs, macros
# and ports.
proc fanin_nets {iterm visited_name} {
  upvar 1 $visited_name visited
  set queue [list [$iterm getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {![is_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {[info exists visited($name)]} {
      continue
    }
    set visited($name) 1
    set driver [driver_of $net]
    if {$driver eq {} || [is_sequential $driver]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# A port's net and the nets of the repeaters behind it.
proc port_tree_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "protected_nets: no port $port"
  }
  set names {}
  set queue [list [$bterm getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set output [output_of [$iterm getInst]]
        if {$output ne {} && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $names
}

# Clock nets from the clock ports through repeaters and clock gates:
# {above_leaf_pins leaf_net_names}. A net is a leaf when it drives register or
# macro clock pins alone.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set tree_pins {}
  set leaves {}
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  array set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set tree_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst] || ([is_clock_gate $inst] && $pin eq "CLK")} {
        lappend tree_loads $iterm
        set output [output_of $inst]
        if {$output ne {}} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$tree_loads eq {}} {
      lappend leaves [$net getName]
    } else {
      lappend tree_pins {*}$tree_loads
    }
  }
  return [list $tree_pins $leaves]
}

# The clock port that a register's clock pin traces back to.
proc register_clock {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {}
  }
  return [clock_port [$clock getNet]]
}

# Clock ports of the registers that reach a net through combinational logic.
proc source_clocks {net cache_name} {
  upvar 1 $cache_name cache
  set name [$net getName]
  if {[info exists cache($name)]} {
    return $cache($name)
  }
  set cache($name) {}
  set driver [driver_of $net]
  if {$driver eq {}} {
    return {}
  }
  if {[is_sequential $driver]} {
    set clocks [expr {[[$driver getMaster] isBlock] ? {} : [register_clock $driver]}]
  } else {
    set clocks {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [is_signal_net [$input getNet]]} {
        lappend clocks {*}[source_clocks [$input getNet] cache]
      }
    }
    set clocks [lsort -unique $clocks]
  }
  set cache($name) $clocks
  return $clocks
}

# A register whose output goes, through repeaters at most, to the data pin of
# one register on the same clock, and otherwise only along a scan chain.
proc feeds_second_stage {inst own} {
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set seconds 0
  foreach sink [lindex [tree_below [$output getNet]] 0] {
    set iterm [lindex $sink 0]
    set next [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match sg13g2_dllrq_* [[$next getMaster] getName]]} {
      continue
    }
    if {$pin ne "D" || [register_clock $next] ne $own} {
      return 0
    }
    incr seconds
  }
  return [expr {$seconds == 1}]
}

# Registers whose data input comes from a register of another clock and that
# feed a second stage: the first stages of the synchronisers. Registers that
# take qualified data across (the FIFO words) feed logic instead.
proc synchroniser_first_stages {} {
  array set cache {}
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || ![is_signal_net [$data getNet]] || [is_clock_gate $inst]} {
      continue
    }
    set own [register_clock $inst]
    if {$own eq {}} {
      continue
    }
    foreach clock [source_clocks [$data getNet] cache] {
      if {$clock ne $own && [feeds_second_stage $inst $own]} {
        lappend stages $inst
        break
      }
    }
  }
  return $stages
}

# Net name to class, for every signal net of the block.
proc net_classes {} {
  set block [ord::get_db_block]
  set classes [dict create]

  foreach port {core_rst_n pix_rst_n fab_rst_n} {
    dict set classes [[[$block findBTerm $port] getNet] getName] reset_port
  }
  foreach name [port_tree_nets test_mode] {
    if {![dict exists $classes $name]} {
      dict set classes $name test_mode
    }
  }

  array set reset_fanin {}
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        fanin_nets $iterm reset_fanin
      }
    }
  }
  foreach name [array names reset_fanin] {
    if {![dict exists $classes $name]} {
      set driver [driver_of [$block findNet $name]]
      set tie [expr {$driver ne {} && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
      dict set classes $name [expr {$tie ? "reset_tie" : "reset_tree"}]
    }
  }

  lassign [clock_network {core_clk pix_clk fab_clk}] tree_pins leaves
  array set clock_fanin {}
  foreach iterm $tree_pins {
    fanin_nets $iterm clock_fanin
  }
  foreach name [array names clock_fanin] {
    if {![dict exists $classes $name]} {
      dict set classes $name clock_root
    }
  }

  array set crossing_fanin {}
  foreach stage [synchroniser_first_stages] {
    fanin_nets [$stage findITerm D] crossing_fanin
  }
  foreach name [array names crossing_fanin] {
    if {![dict exists $classes $name]} {
      dict set classes $name crossing
    }
  }

  foreach name [port_tree_nets scan_en] {
    if {![dict exists $classes $name]} {
      dict set classes $name scan_enable
    }
  }
  foreach name $leaves {
    if {![dict exists $classes $name]} {
      dict set classes $name clock_leaf
    }
  }
  foreach net [$block getNets] {
    if {[is_signal_net $net] && ![dict exists $classes [$net getName]]} {
      dict set classes [$net getName] data
    }
  }
  return $classes
}

proc protected_classes {} {
  return {reset_port test_mode reset_tree reset_tie clock_root crossing}
}

# Names of the protected nets.
proc protected_nets {classes} {
  set names {}
  dict for {name class} $classes {
    if {$class in [protected_classes]} {
      lappend names $name
    }
  }
  return $names
}

# NON-DEFAULT RULE
# Twice the layer's spacing keeps the next track free beside each protected
# wire. Tie nets are a few microns long and held by their tie cell, so they keep
# the default rule. Returns the nets that took the rule in this call.
proc apply_protection {classes} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule protected_spacing] eq "NULL"} {
    create_ndr -name protected_spacing -spacing *2
  }
  set assigned {}
  foreach name [protected_nets $classes] {
    if {[dict get $classes $name] eq "reset_tie"} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr protected_spacing -net $name
      lappend assigned $name
    }
  }
  return $assigned
}

# PROTECTED NETS ON A ROUTED LAYOUT
# Nets that repair made in the protected set take the wide-spacing rule and are
# routed again. A protected net that the noise analysis still flags gets the
# next drive in place, up to three rounds. Returns the nets still flagged.
proc protect_routed_nets {rules drc_report label} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set classes [net_classes]
    set ruled [apply_protection $classes]
    set flagged {}
    foreach flag [noise_flags_fresh $rules [file dirname $drc_report]] {
      lassign $flag kind name figure
      if {[dict exists $classes $name] && [dict get $classes $name] in [protected_classes]} {
        lappend flagged $name
        puts "$label: round $round flags $name ($kind, $figure)"
      }
    }
    puts "$label: round $round, [llength $ruled] nets took the rule, [llength $flagged] protected nets flagged"
    if {($ruled eq {} && $flagged eq {}) || $round == 3} {
      return $flagged
    }

    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    set resized {}
    foreach name $flagged {
      set driver [driver_of [$block findNet $name]]
      set larger [expr {$driver eq {} ? {} : [next_drive [[$driver getMaster] getName]]}]
      if {$larger eq {}} {
        puts "$label: $name has no larger driver"
        continue
      }
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [$driver getName] $larger
      $driver setDoNotTouch $held
      lappend resized $driver
    }

    # Only the resized drivers may move. A free legalization shifted five
    # untouched cells of the 1.3 ECO by up to 20 um, which the ECO forbids.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    # Wires of the ruled nets and of every net on a resized or moved cell
    set touched [dict create]
    foreach name $ruled {
      dict set touched $name 1
    }
    foreach inst [$block getInsts] {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        foreach iterm [$inst getITerms] {
          if {[is_signal_net [$iterm getNet]]} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
      }
    }
    foreach name [dict keys $touched] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    puts "$label: [dict size $touched] nets routed again"
  }
}

# NOISE REPORT
# The router's flags by net class. Protected classes can be upset at any time,
# the others only while their value is sampled, which timing covers. Returns the
# flagged protected nets.
proc noise_report {classes flags file} {
  set counts [dict create]
  dict for {name class} $classes {
    dict incr counts $class
  }
  set flagged [dict create]
  set protected {}
  foreach flag $flags {
    lassign $flag kind name figure
    set class [expr {[dict exists $classes $name] ? [dict get $classes $name] : "data"}]
    dict lappend flagged $class [list $kind $name $figure]
    if {$class in [protected_classes]} {
      lappend protected $name
    }
  }
  set report [open $file w]
  puts $report [format "%-12s %7s %8s  %s" class nets flagged sensitive]
  foreach class {reset_port test_mode reset_tree reset_tie clock_root crossing scan_enable clock_leaf data} {
    set nets [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set count [expr {[dict exists $flagged $class] ? [llength [dict get $flagged $class]] : 0}]
    set when [expr {$class in [protected_classes] ? "any time" : "when sampled"}]
    puts $report [format "%-12s %7d %8d  %s" $class $nets $count $when]
  }
  puts $report ""
  dict for {class entries} $flagged {
    foreach entry $entries {
      lassign $entry kind name figure
      puts $report [format "flag %-12s %-12s %s %s" $class $kind $figure $name]
    }
  }
  puts $report "protected_flagged [llength $protected]"
  close $report
  return $protected
}

# The next drive of a buffer or inverter, or nothing at the largest.
proc next_drive {master} {
  if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> stem drive]} {
    return {}
  }
  foreach larger {2 4 8 16} {
    if {$larger > $drive && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
      return $stem$larger
    }
  }
  return {}
}
