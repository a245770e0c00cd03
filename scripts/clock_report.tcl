# Utilization, clock insertion delay and skew per domain, and the banned-cell exposure of a layout.
source [file dirname [info script]]/../flow/config.tcl

set stage $::env(CHECK_STAGE)

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${sram_corner}.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set report [open $::env(CHECK_REPORT) w]
proc figure {name value} {
  global report
  puts $report "FIGURE $name $value"
}

# UTILIZATION
# Standard cells without fill and decap, and macros, over the core area.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure cell_area_um2 [format %.0f $cell_area]

# CLOCKS
# A routed layout is timed with its clock tree and extracted parasitics. A
# placed one has no tree yet, so its clocks are ideal and every domain reads
# zero skew and insertion delay.
set routed [expr {$stage eq "routed"}]
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    error "a routed layout needs its parasitics"
  }
  read_spef $::env(CHECK_SPEF)
  set_propagated_clock [all_clocks]
  puts $report "# routed layout, clocks propagated, $corner"
} else {
  puts $report "# placed layout without a clock tree, clocks ideal"
}

# Sinks are flop clock pins. Skew is the spread of their late rising arrivals,
# and the SRAMs' clock pins are compared with the registers' mean.
foreach clock {core_clk pix_clk fab_clk} {
  set arrivals {}
  set memories {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [expr {$routed ? [get_property $pin arrival_max_rise] : 0.0}]
    }
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend memories [expr {$routed ? [get_property $pin arrival_max_rise] : 0.0}]
    }
  }
  if {$arrivals eq {}} {
    error "no register is clocked by $clock"
  }
  set domain [string map {_clk {}} $clock]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${domain}_registers [llength $arrivals]
  figure ${domain}_insertion_ns [format %.3f $mean]
  figure ${domain}_insertion_max_ns [format %.3f [tcl::mathfunc::max {*}$arrivals]]
  figure ${domain}_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  if {$memories ne {}} {
    set memory_mean [expr {[tcl::mathop::+ {*}$memories] / [llength $memories]}]
    figure ${domain}_sram_lead_ns [format %.3f [expr {$mean - $memory_mean}]]
  }
}

# BANNED CELLS
# The count and the projected change come from the back end's own script, run
# in a procedure so that its names stay apart from these.
proc banned_figures {script path} {
  set banned_report $path
  source $script
}
set banned_path $::env(CHECK_REPORT).banned
file delete $banned_path
banned_figures [file dirname [info script]]/banned_cells.tcl $banned_path
set banned_file [open $banned_path]
set found 0
foreach line [split [read $banned_file] \n] {
  if {[regexp {^banned (delay_cells|mux4_cells|delay_on_macro_inputs|delay_on_scan_paths|eco_changes|eco_change_pct) (\S+)$} $line -> name value]} {
    figure banned_$name $value
    incr found
  }
}
close $banned_file
if {$found != 6} {
  error "the banned-cell script gave $found of 6 figures"
}
close $report
