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
