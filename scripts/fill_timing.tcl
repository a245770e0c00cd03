source [file dirname [info script]]/../flow/config.tcl

set timing_corner $::env(FILL_CORNER)
set path_count $::env(FILL_PATHS)

# LIBRARIES
# Sign-off times with the flow platform's copies of the kit's libraries, an
# older revision than the kit's own, so the same ones are read here. The SRAMs'
# fast view is characterised at another temperature.
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $library_dir/sg13g2_stdcell_${timing_corner}.lib
set sram_view [regsub {_[^_]*$} $timing_corner {_*}]
foreach master $sram_masters {
  read_liberty [glob $library_dir/${master}_${sram_view}.lib]
}

# LAYOUT AND PARASITICS
read_lef $::env(FILL_TECH_LEF)
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

# CONSTRAINTS
# As sign-off reads them: budgets against the built tree, clocks propagated,
# early and late derates apart, recovery, removal and gating checked. The
# parasitics are read again after the constraints, whose loads would otherwise
# be timed against the reduced nets of the first read.
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
read_spef $::env(FILL_SPEF)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(FILL_OUT) w]

# Property values come in ns, or INF where nothing is timed.
proc finite {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return {}
  }
  return [format %.4f $value]
}

# WORST SLACK
set_cmd_units -time ns
foreach {side check} {max setup min hold} {
  puts $out "worst $check [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}

# EVERY ENDPOINT
foreach pin [sta::endpoints] {
  foreach {side check} {max setup min hold} {
    set slack [finite [get_property $pin slack_$side]]
    if {$slack ne {}} {
      puts $out "endpoint $check [get_full_name $pin] $slack"
    }
  }
}

# WORST PATHS
# The worst path to each of the worst endpoints, over all groups, with the
# nets of its data path and of its launch and capture clock paths.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {} || $net eq "NULL"} {
    return {}
  }
  return [get_full_name $net]
}

proc nets_of {pins {skip {}}} {
  set names {}
  foreach pin $pins {
    set name [pin_net $pin]
    if {$name ne {} && $name ni $names && $name ni $skip} {
      lappend names $name
    }
  }
  return $names
}

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    lassign $entry slack end
    set data [nets_of [lmap point [get_property $end points] {get_property $point pin}]]
    set clock [nets_of [[$end path] pins] $data]
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} {
      foreach name [nets_of [$capture pins] [concat $data $clock]] {
        lappend clock $name
      }
    }
    puts $out [format "path %s %s %.4f %.4f %.4f %.4f" $check [get_full_name [get_property $end endpoint]] $slack \
      [expr {[$end data_arrival_time] * 1e9}] [expr {[$end data_required_time] * 1e9}] [expr {[$end clk_skew] * 1e9}]]
    puts $out "nets data [join $data]"
    puts $out "nets clock [join $clock]"
  }
}

# CLOCK ARRIVAL
# A register's insertion is the middle of its early and late arrival of the
# rising edge, which takes the derates out again.
foreach pin [all_registers -clock_pins] {
  set early [finite [get_property $pin arrival_min_rise]]
  set late [finite [get_property $pin arrival_max_rise]]
  if {$early eq {} || $late eq {}} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    puts $out "latency [get_full_name $clock] [get_full_name $pin] [format %.4f [expr {($early + $late) / 2.0}]]"
  }
}
puts $out "end"
close $out
