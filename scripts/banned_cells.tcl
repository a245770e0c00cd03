# BANNED MASTERS
# The kit update bans every delay gate and every four-input mux. Both are found
# by their pins, function and delay in the installed slow Liberty, the same way
# as the kit update's own list, so a renamed or added cell of either kind is
# still counted.
if {[info exists ::env(BANNED_LIBERTY)]} {
  set banned_liberty $::env(BANNED_LIBERTY)
} else {
  set banned_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
}
source [file dirname [info script]]/../eco/banned_masters.tcl
set banned_masters [find_banned_masters $banned_liberty]
set delay_masters [dict get $banned_masters delay]
set mux4_masters [dict get $banned_masters mux4]

# DESIGN
# Inside a flow session the loaded design is counted. Alone, the DEF in
# BANNED_DEF is read with the kit's LEF.
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  if {![info exists ::env(BANNED_DEF)]} {
    error "banned cells: no design is loaded and BANNED_DEF is not set"
  }
  set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $lef_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach lef [glob $lef_dir/sg13g2_sram/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $::env(BANNED_DEF)
  set block [ord::get_db_block]
}

# COUNTS
# Cells as placed leave out macros and fill, decap, tie and antenna cells.
set placed 0
set delays 0
set muxes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {fill|decap|tie|antenna} $master]} {
    continue
  }
  incr placed
  if {$master in $delay_masters} {
    incr delays
  } elseif {$master in $mux4_masters} {
    incr muxes
  }
}
if {$placed == 0} {
  error "banned cells: the design has no standard cells"
}

# A four-input mux is replaced by three two-input muxes (four changes), and a
# delay gate by a chain of buffers (about five).
set changes [expr {4 * $muxes + 5 * $delays}]
set figures [list \
  "banned delay_masters [join $delay_masters ,]" \
  "banned mux4_masters [join $mux4_masters ,]" \
  "banned delay_cells $delays" \
  "banned mux4_cells $muxes" \
  "banned cells_as_placed $placed" \
  "banned eco_changes $changes" \
  [format "banned eco_change_pct %.2f" [expr {100.0 * $changes / $placed}]]]
puts [join $figures \n]

# A flow stage names a report file for the same lines.
if {[info exists banned_report]} {
  set report [open $banned_report w]
  puts $report [join $figures \n]
  close $report
}
