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

# WHERE THE DELAY CELLS SIT
# A delay cell whose output reaches an SRAM pin through buffers and other delay
# cells holds an SRAM input, and one that reaches a scan input or a lockup latch
# holds a shift path. Both kinds become ECO work, so they are counted apart.
proc delay_cell_loads {inst delay_masters} {
  set kinds {}
  set queue [list $inst]
  for {set step 0} {$queue ne {} && $step < 64} {incr step} {
    set queue [lassign $queue current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_master [[$load_inst getMaster] getName]
        if {[[$load_inst getMaster] isBlock]} {
          lappend kinds macro
        } elseif {[[$load getMTerm] getName] eq "SCD" || [string match scan_lockup_* [$load_inst getName]]} {
          lappend kinds scan
        } elseif {$load_master in $delay_masters || [string match sg13g2_buf_* $load_master]} {
          lappend queue $load_inst
        }
      }
    }
  }
  return $kinds
}
set on_macro_inputs 0
set on_scan_paths 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $delay_masters} {
    continue
  }
  set kinds [delay_cell_loads $inst $delay_masters]
  if {"macro" in $kinds} {
    incr on_macro_inputs
  }
  if {"scan" in $kinds} {
    incr on_scan_paths
  }
}

# A four-input mux is replaced by three two-input muxes (four changes), and a
# delay gate by a chain of buffers (about five).
set changes [expr {4 * $muxes + 5 * $delays}]
set figures [list \
  "banned delay_masters [join $delay_masters ,]" \
  "banned mux4_masters [join $mux4_masters ,]" \
  "banned delay_cells $delays" \
  "banned mux4_cells $muxes" \
  "banned delay_on_macro_inputs $on_macro_inputs" \
  "banned delay_on_scan_paths $on_scan_paths" \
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
