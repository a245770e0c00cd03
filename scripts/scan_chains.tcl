# Traces every scan chain of a netlist from scan_out back to scan_in.
source [file dirname [info script]]/../flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_verilog $::env(CHECK_NETLIST)
link_design efov

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# CELL ROLES
# A link may pass through buffers, inverters and a lockup latch; any other
# driver breaks the chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  return [$iterm getNet]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
  }
}

# TRACE
set seen [dict create]
set lengths {}
set report [open $::env(CHECK_CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set inverted 0
  set reached 0
  for {set step 0} {$step < 100000} {incr step} {
    set input_port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input_port [$bterm getName]
      }
    }
    if {$input_port ne {}} {
      if {$input_port ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at port $input_port"
      } else {
        set reached 1
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      fail "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      if {[dict exists $seen [$inst getName]]} {
        fail "chain $chain: [$inst getName] already stands in chain [dict get $seen [$inst getName]]"
        break
      }
      dict set seen [$inst getName] $chain
      incr flops
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set net [input_net $inst SCD]
    } elseif {$master eq $lockup_latch} {
      incr latches
      set net [input_net $inst D]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [input_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [input_net $inst A]
    } else {
      fail "chain $chain passes through [$inst getName] ($master)"
      break
    }
    if {$net eq {}} {
      fail "chain $chain: an input of [$inst getName] is open"
      break
    }
  }
  if {$reached} {
    puts $report "chain $chain length $flops inverted $inverted latches $latches"
    lappend lengths $flops
  }
}
close $report

# COVERAGE AND BALANCE
# Unused spare flops stand outside the chains; every other scan flop must be in one.
set spares_out 0
set missing 0
foreach name $scan_flops {
  if {[dict exists $seen $name]} {
    continue
  }
  if {[string match spare_*_flop_* $name]} {
    incr spares_out
  } else {
    incr missing
  }
}
if {$missing != 0} {
  fail "$missing of [llength $scan_flops] scan flops stand in no chain"
}
puts "$spares_out spare flops stand outside the chains"
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest == 0 || $longest > (1.0 + $chain_balance) * $shortest} {
    fail "chains of $lengths flops differ by more than [expr {100 * $chain_balance}]%"
  }
}
puts "chains of $lengths flops, [llength $scan_flops] scan flops in the netlist"
if {$failures > 0} {
  exit 1
}
