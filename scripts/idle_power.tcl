# Standard-cell power of the workload's busy and idle windows from simulated activity.
source [file dirname [info script]]/../flow/config.tcl

set work $::env(CHECK_WORK)
set scope power_window/bench/dut
set power_corner typ_1p20V_25C

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${power_corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_${power_corner}.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Extracted ones once the layout is routed, else estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
  set parasitics "extracted"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# NET DRIVERS
# The recorded VCD holds nets, and the timer takes activity on pins, so each
# net is named again as the output pin that drives it. Load pins then take
# the driver's activity.
set block [ord::get_db_block]
set driver_of [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {\\ {}} [$net getName]]
      set inst [string map {\\ {}} [[$iterm getInst] getName]]
      dict set driver_of $name [list $inst [[$iterm getMTerm] getName]]
      break
    }
  }
}

proc pin_vcd {source target} {
  global driver_of
  set in [open $source r]
  set out [open $target w]
  set depth 0
  set pins [dict create]
  set mapped 0
  set nets 0
  while {[gets $in line] >= 0} {
    if {[string match {*$enddefinitions*} $line]} {
      puts $out $line
      break
    }
    if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
      incr depth
    } elseif {[regexp {^\s*\$upscope} $line]} {
      if {$depth == 3} {
        dict for {inst entries} $pins {
          puts $out "\$scope module $inst \$end"
          foreach {pin code} $entries {
            puts $out "\$var wire 1 $code $pin \$end"
          }
          puts $out "\$upscope \$end"
        }
      }
      incr depth -1
    } elseif {$depth == 3 && [regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+\\?(\S+)\s+\$end} $line -> code name]} {
      if {[get_ports -quiet $name] eq ""} {
        incr nets
      }
      if {[dict exists $driver_of $name]} {
        lassign [dict get $driver_of $name] inst pin
        dict lappend pins $inst $pin $code
        incr mapped
      }
    }
    puts $out $line
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  if {$nets == 0 || $mapped < 0.99 * $nets} {
    error "$source: only $mapped of $nets nets have a driver in the layout, so the two differ"
  }
  return $mapped
}

# WINDOWS
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  # total, sequential, combinational, clock, macro, pad, each internal,
  # switching, leakage and total
  set total 0.0
  foreach group {1 2 3} {
    set total [expr {$total + [lindex $groups [expr {4 * $group + 3}]]}]
  }
  return [list $total [lindex $groups 19] [lindex $groups 3]]
}

set report [open $work/power.txt w]
foreach window {busy idle} {
  set mapped [pin_vcd $work/$window.vcd $work/$window.pins.vcd]
  puts "$window: $mapped nets named by their driving pins"
  read_vcd -scope $scope $work/$window.pins.vcd
  file delete $work/$window.pins.vcd
  report_power > $work/$window.power.rpt
  lassign [cell_power] cells macros total
  puts $report [format "%s cells_mw %.4f macros_mw %.4f total_mw %.4f" $window \
    [expr {1e3 * $cells}] [expr {1e3 * $macros}] [expr {1e3 * $total}]]
}

# FLOPS CLOCKED IN IDLE
# The idle window's activity is still loaded.
set clocked 0
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*df* $master] && [lindex [get_property $pin activity] 0] > 0} {
    incr clocked
  }
}
puts $report "idle_clocked_flops $clocked"
puts $report "parasitics $parasitics"
puts $report "corner $power_corner"
close $report
