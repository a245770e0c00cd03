# Shape, insertion delay and slack of the reset, scan enable and test mode nets of a routed layout, at one corner.
source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/procs.tcl

set report_corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# LAYOUT AND PARASITICS
# One corner a session, so no latency mixes two corners.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${report_corner}.lib
# The SRAMs' fast view is characterised at another temperature.
set sram_view [regsub {_[^_]*$} $report_corner {_*}]
foreach master $sram_masters {
  read_liberty [glob $kit_dir/sg13g2_sram/lib/${master}_${sram_view}.lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# As sign-off reads them: budgets against the built tree, clocks propagated,
# early and late derates apart, recovery and removal checked.
set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

# QUERIES
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads_on {net} {
  return [llength [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }]]
}

proc arrival {pin_object edge} {
  set value [get_property $pin_object arrival_max_$edge]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return {}
  }
  return $value
}

proc slack_of {pin_object side} {
  set value [get_property $pin_object slack_$side]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return {}
  }
  return $value
}

proc extreme {values pick} {
  if {$values eq {}} {
    return n/a
  }
  return [format %.3f [tcl::mathfunc::$pick {*}$values]]
}

# Insertion counts from the source's rising edge, the release of a reset, to
# the matching edge at each sink. Slack is the worst over the asynchronous
# pins, or over all sink pins for a net that reaches none.
proc report_tree {name source_pin source_net} {
  global report
  lassign [tree_below $source_net] sinks repeaters levels
  # The timing graph must stand before a port's arrival can be read.
  sta::worst_slack_cmd max
  set start [arrival $source_pin rise]
  if {$start eq {}} {
    error "$name: no arrival at its source"
  }
  set delays {}
  set farthest {}
  set asynchronous {}
  set others {}
  foreach sink $sinks {
    lassign $sink iterm depth inverted
    set pin_object [get_pins [pin_name $iterm]]
    set end [arrival $pin_object [expr {$inverted ? "fall" : "rise"}]]
    if {$end ne {}} {
      set delay [expr {$end - $start}]
      if {$farthest eq {} || $delay > [lindex $farthest 1]} {
        set farthest [list [pin_name $iterm] $delay $depth]
      }
      lappend delays $delay
    }
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend asynchronous $pin_object
    } else {
      lappend others $pin_object
    }
  }
  if {$delays eq {}} {
    error "$name: no arrival at any sink"
  }
  set checked [expr {$asynchronous ne {} ? $asynchronous : $others}]
  set late {}
  set early {}
  foreach pin_object $checked {
    set value [slack_of $pin_object max]
    if {$value ne {}} {
      lappend late $value
    }
    set value [slack_of $pin_object min]
    if {$value ne {}} {
      lappend early $value
    }
  }
  puts $report [format "net %s source %s fanout %d sinks %d async %d buffers %d levels %d insertion_max %.3f insertion_mean %.3f %s %s %s %s farthest %s farthest_levels %d" \
    $name [get_full_name $source_pin] [loads_on $source_net] [llength $sinks] [llength $asynchronous] [llength $repeaters] $levels \
    [tcl::mathfunc::max {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
    [expr {$asynchronous ne {} ? "recovery" : "setup"}] [extreme $late min] \
    [expr {$asynchronous ne {} ? "removal" : "hold"}] [extreme $early min] \
    [lindex $farthest 0] [lindex $farthest 2]]
}

puts $report "# $mode $report_corner [file tail $::env(CHECK_DEF)]"
if {$mode eq "func"} {
  # RESET NETS
  dict for {root_name synchronisers} [reset_roots] {
    set net [$block findNet $root_name]
    set driver [output_of [driver_of $net]]
    report_tree [join [lsort -unique $synchronisers] +] [get_pins [pin_name $driver]] $net
  }
} else {
  # TEST PORTS
  # Shift mode holds both at 1, so each is set free alone, timed from its port
  # against the shift clock, and held again.
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    report_tree $port [sta::get_port_pin [get_ports $port]] [[$block findBTerm $port] getNet]
    set_case_analysis 1 [get_ports $port]
  }
}
close $report
