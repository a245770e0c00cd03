source [file dirname [info script]]/../flow/config.tcl

# LAYOUT
# Read exactly as the idle power check reads it, so the totals agree.
set work $::env(CHECK_WORK)
set out $::env(GROUPS_WORK)
set scope power_window/bench/dut
set power_corner typ_1p20V_25C
file mkdir $out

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
# Same renaming as the idle power check: the VCD holds nets, the timer takes
# activity on pins, so each net becomes the output pin that drives it.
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

# CONNECTIONS
# One line a port, cell and pin, in words without spaces.
set connections [open $out/connections.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $connections "port [$bterm getName] [$bterm getIoType] [string map {\\ {}} [$net getName]]"
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  puts $connections "cell $name $master"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $connections "pin $name [[$iterm getMTerm] getName] [$iterm getIoType] [string map {\\ {}} [$net getName]]"
  }
}
close $connections

set clocks [open $out/clocks.txt w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $clocks "[get_name $clock] [get_property $clock period] [get_full_name $source]"
  }
}
close $clocks

# WINDOWS
# Cells are the sequential, combinational and clock groups, as in the check.
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  set total 0.0
  foreach group {1 2 3} {
    set total [expr {$total + [lindex $groups [expr {4 * $group + 3}]]}]
  }
  return $total
}

set cells [get_cells *]
set scene [sta::cmd_scene]
foreach window {busy idle} {
  set mapped [pin_vcd $work/$window.vcd $out/$window.pins.vcd]
  puts "$window: $mapped nets named by their driving pins"
  read_vcd -scope $scope $out/$window.pins.vcd
  file delete $out/$window.pins.vcd
  set design($window) [expr {1e3 * [cell_power]}]

  set table [open $out/$window.instances.txt w]
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $table [format "%s %.6e %.6e %.6e %.6e" [string map {\\ {}} [get_full_name $cell]] \
      $internal $switching $leakage $total]
  }
  close $table
}

# CLOCK PINS IN IDLE
# The idle window's activity is still loaded. Latches are listed by their
# enable pin.
set activity [open $out/clock_activity.txt w]
foreach {pattern masters} {*/CLK {sg13g2_*df* sg13g2_*gcp*} */GATE_N sg13g2_dll*} {
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    foreach match $masters {
      if {[string match $match $master]} {
        puts $activity "[string map {\\ {}} [get_full_name $cell]] [file tail $pattern]\
          [lindex [get_property $pin activity] 0]"
        break
      }
    }
  }
}
close $activity

# TOTALS AGAINST THE CHECK
set reference [expr {[info exists ::env(POWER_REFERENCE)] ? $::env(POWER_REFERENCE) : "$work/power.txt"}]
set handle [open $reference r]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 1] eq "cells_mw"} {
    set check([lindex $line 0]) [lindex $line 2]
  }
}
close $handle
set totals [open $out/totals.txt w]
set failed 0
foreach window {busy idle} {
  set difference [expr {100.0 * ($design($window) - $check($window)) / $check($window)}]
  set line [format "%s cells_mw %.4f check_mw %.4f difference_pct %+.3f" $window $design($window) \
    $check($window) $difference]
  puts $line
  puts $totals $line
  if {abs($difference) > 1.0} {
    set failed 1
  }
}
puts $totals "parasitics $parasitics"
puts $totals "corner $power_corner"
close $totals
if {$failed} {
  error "cell power differs from the check's by more than 1%"
}
