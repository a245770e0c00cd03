source [file dirname [info script]]/../flow/config.tcl

# FILL KEEP-OUT
# Reads a routed DEF that holds a first fill as a grounded net, the upper
# bound of record R20, and lists the routed wires of every net whose worst
# setup slack with that fill, in functional mode at the slow corner, is below
# FILL_KEEPOUT_SLACK (ns). The final fill keeps its distance from those wires.
# The slack of a net is that of its driver, the worst of all paths through it.
# Clock network pins carry no data slack, so clock nets are not listed: fill
# on them moves launch and capture together.

set limit $::env(FILL_KEEPOUT_SLACK)

# LIBRARIES
# The flow platform's copies of the kit's libraries, as sign-off reads them.
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty [glob $library_dir/${master}_slow_1p08V_*.lib]
}

# LAYOUT AND PARASITICS
read_lef $::env(FILL_TECH_LEF)
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(FILL_DEF)

# EXTRACTION
# One nominal extraction with the design's rules, fill included, its
# capacitance scaled by 1.12 for the slow corner as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RULES)
set spef $::env(FILL_OUT).spef
write_spef $spef
set spef_file [open $spef]
set spef_text [read $spef_file]
close $spef_file
if {![regsub {\*C_UNIT 1 PF} $spef_text {*C_UNIT 1.12 PF} spef_text]} {
  error "fill_keepout: the extraction wrote no nominal C_UNIT line"
}
set spef_file [open $spef w]
puts -nonewline $spef_file $spef_text
close $spef_file
unset spef_text
read_spef $spef

# CONSTRAINTS
# As in the timing with fill (scripts/fill_timing.tcl): clocks propagated,
# early and late derates apart.
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns

set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
if {![string is double $worst] || abs($worst) > 1e6} {
  error "fill_keepout: no setup path is timed"
}

# NETS UNDER THE LIMIT
# Drivers that case analysis holds constant are left out. The slack property
# of an input port ignores case analysis and gives the port's own budget
# (-7.08 ns on scan_en and test_mode in release 1.2), although no path from it
# is timed in this mode.
set block [ord::get_db_block]
set chosen {}
set held {}
set drivers [concat [get_pins -quiet -filter "direction == output" */*] [all_inputs]]
foreach pin $drivers {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack] || $slack >= $limit} {
    continue
  }
  set is_port [llength [get_ports -quiet [get_full_name $pin]]]
  set sta_pin [expr {$is_port ? [sta::get_port_pin $pin] : $pin}]
  if {[sta::pin_sim_logic_value $sta_pin] in {0 1}} {
    lappend held [get_full_name $pin]
    continue
  }
  if {$is_port} {
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $chosen $name]} {
    continue
  }
  dict set chosen $name $slack
}

# WIRES OF THE CHOSEN NETS
# One line per wire or via: layer, box in um. A via gives its box on both
# metal layers.
set out [open $::env(FILL_OUT) w]
puts $out "# fill keep-out: nets with setup slack under grounded fill below $limit ns, worst slack [format %.4f $worst] ns"
puts $out "# held by case analysis, not listed: [lsort $held]"
set dbu [$block getDefUnits]
# The layout escapes brackets inside names that timing reports plain.
set layout_nets {}
foreach net [$block getNets] {
  dict set layout_nets [string map {\\ {}} [$net getName]] $net
}
set net_count 0
set shape_count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [lsort [dict keys $chosen]] {
  if {![dict exists $layout_nets $name]} {
    error "fill_keepout: net $name is not in the layout"
  }
  set net [dict get $layout_nets $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr net_count
  puts $out "net [$net getName] [format %.4f [dict get $chosen $name]]"
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [format "%.3f %.3f %.3f %.3f" [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        puts $out "[$layer getName] $box"
        incr shape_count
      }
    }
  }
}
puts $out "end $net_count nets $shape_count shapes"
close $out
file delete $spef
puts "fill_keepout: $net_count nets below $limit ns, $shape_count shapes, worst setup slack [format %.4f $worst] ns"
puts "fill_keepout: [llength $held] drivers held by case analysis left out: [lsort $held]"
