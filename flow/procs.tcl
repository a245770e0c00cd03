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
