# Utilization, clock insertion delay and skew per domain, and the banned-cell exposure of a layout.
source [file dirname [info script]]/../flow/config.tcl

set stage $::env(CHECK_STAGE)

# LIBRARIES
# Both corners are timed in one session. The SRAMs have no view at -40 C, so
# the fast corner takes their -55 C one.
set corners {slow fast}
set libraries [dict create \
  slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  dict lappend libraries slow sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  dict lappend libraries fast sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
dict for {name files} $libraries {
  foreach file $files {
    read_liberty $kit_dir/$file
  }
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

# SCENES
# A routed layout is timed with its clock tree and the extracted parasitics of
# each corner. A placed one has no tree yet, so its clocks are ideal and every
# insertion reads zero.
foreach name $corners {
  define_scene $name -mode default -liberty [lmap file [dict get $libraries $name] {file rootname [file tail $file]}]
}
set routed [expr {$stage eq "routed"}]
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    error "a routed layout needs its parasitics"
  }
  # The fast corner's file lies beside the slow one under the fast corner's
  # name, unless CHECK_SPEF_FAST names it.
  set spef [dict create slow $::env(CHECK_SPEF)]
  if {[info exists ::env(CHECK_SPEF_FAST)] && $::env(CHECK_SPEF_FAST) ne ""} {
    dict set spef fast $::env(CHECK_SPEF_FAST)
  } else {
    dict set spef fast [string map {slow_1p08V_125C fast_1p32V_m40C _slow.spef _fast.spef} $::env(CHECK_SPEF)]
  }
  if {[dict get $spef fast] eq [dict get $spef slow] || ![file exists [dict get $spef fast]]} {
    error "no parasitics of the fast corner beside [dict get $spef slow]"
  }
  dict for {name file} $spef {
    read_spef -corner $name $file
  }
  set_propagated_clock [all_clocks]
  puts $report "# routed layout, clocks propagated"
  dict for {name file} $spef {
    puts $report "# $name corner parasitics $file"
  }
} else {
  puts $report "# placed layout without a clock tree, clocks ideal"
}

# ENABLE REGISTERS
# The root gates and the SRAM tap gates are the RTL's own (cell u_cell of its
# clock gate wrapper). Each is enabled by one register on the gate's own clock.
# The tap ones sit on the early SRAM tap with a lockup latch behind them. These
# registers and latches are kept apart from the leaf registers.
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
if {$gates eq {}} {
  error "no clock gate of the RTL is found"
}
set enable_cells {}
foreach gate $gates {
  set starts [get_fanin -to [get_pins [get_full_name $gate]/GATE] -flat -startpoints_only]
  if {[llength $starts] != 1} {
    error "the enable of [get_full_name $gate] comes from [llength $starts] startpoints, not one register"
  }
  set kind [expr {[string match *.u_tap_gate.u_cell [get_full_name $gate]] ? "tap_enable" : "root_enable"}]
  dict set enable_cells [get_full_name [get_cells -of_objects $starts]] $kind
}
foreach latch [get_cells -quiet -filter "ref_name == $lockup_latch" *] {
  set starts [get_fanin -to [get_pins [get_full_name $latch]/D] -flat -startpoints_only]
  if {[llength $starts] != 1} {
    continue
  }
  set register [get_full_name [get_cells -of_objects $starts]]
  if {[dict exists $enable_cells $register]} {
    dict set enable_cells [get_full_name $latch] [dict get $enable_cells $register]
  }
}

# SINKS
# Every register clock pin falls in one class: an SRAM's clock pin, a tap or
# root gate's enable register or its lockup latch, or a leaf register.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $sram_masters} {
    set class sram
  } elseif {[dict exists $enable_cells [get_full_name $cell]]} {
    set class [dict get $enable_cells [get_full_name $cell]]
  } else {
    set class leaf
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_full_name $clock],$class $pin
  }
}

# INSERTION
# A sink's insertion is the middle of its early and late arrival of the rising
# clock edge, which takes the 5% derates out again. Skew is the spread of the
# leaf registers, and an SRAM's lead is the leaf mean less its insertion.
proc insertion {pin scene} {
  if {!$::routed} {
    return 0.0
  }
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the $scene corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {prefix values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure ${prefix}_min_ns [format %.3f [tcl::mathfunc::min {*}$values]]
  figure ${prefix}_mean_ns [format %.3f $mean]
  figure ${prefix}_max_ns [format %.3f [tcl::mathfunc::max {*}$values]]
  return $mean
}

foreach clock {core_clk pix_clk fab_clk} {
  if {![dict exists $sinks $clock,leaf]} {
    error "no leaf register is clocked by $clock"
  }
  set domain [string map {_clk {}} $clock]
  foreach scene $corners {
    set prefix ${domain}_${scene}
    set leaf [lmap pin [dict get $sinks $clock,leaf] {insertion $pin $scene}]
    figure ${prefix}_leaf_registers [llength $leaf]
    set leaf_mean [spread ${prefix}_leaf $leaf]
    figure ${prefix}_leaf_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$leaf] - [tcl::mathfunc::min {*}$leaf]}]]
    foreach class {tap_enable root_enable} {
      if {[dict exists $sinks $clock,$class]} {
        set enable [lmap pin [dict get $sinks $clock,$class] {insertion $pin $scene}]
        figure ${prefix}_${class}_registers [llength $enable]
        spread ${prefix}_$class $enable
      }
    }
    if {[dict exists $sinks $clock,sram]} {
      set memories [lmap pin [dict get $sinks $clock,sram] {insertion $pin $scene}]
      figure ${prefix}_sram_pins [llength $memories]
      set memory_mean [spread ${prefix}_sram $memories]
      figure ${prefix}_sram_lead_ns [format %.3f [expr {$leaf_mean - $memory_mean}]]
      figure ${prefix}_sram_lead_min_ns [format %.3f [expr {$leaf_mean - [tcl::mathfunc::max {*}$memories]}]]
      figure ${prefix}_sram_lead_max_ns [format %.3f [expr {$leaf_mean - [tcl::mathfunc::min {*}$memories]}]]
    }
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
