# DOMAINS
# A flop's domain is the clock port that its CLK pin traces back to, through
# buffers, inverters and clock gates.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_masters [dict values $scan_flop_map]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain eq {}} {
      error "scan: no clock port drives [$inst getName]"
    }
    lappend flops $inst $domain
  }
}

# SYNCHRONISER FIRST STAGES
# A flop whose D comes straight from a flop of another domain is a first stage.
# No chain may end on one, since scan_out would then read it besides the next stage.
set domain_of [dict create]
foreach {inst domain} $flops {
  dict set domain_of [$inst getName] $domain
}
set first_stage [dict create]
foreach {inst domain} $flops {
  # Repair buffers can sit between the stages, so the synchronisers' own first
  # stages are also taken by name.
  if {[string match *.meta* [$inst getName]]} {
    dict set first_stage [$inst getName] 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set source [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set first_stage [$inst getName] 1
    }
  }
}

# EARLY REGISTERS
# The enable registers of the SRAM clock gates are clocked from the early SRAM taps,
# about 1 ns ahead of the other flops. Each is followed by a lockup latch on its own
# clock, so the next flop in shift mode needs no hold repair.
set early [dict create]
foreach entry [sram_tap_gates] {
  dict set early [[lindex $entry 2] getName] 1
}
puts "scan: [dict size $early] SRAM clock gate enable registers get a lockup latch"

# ROOT GATE GROUPS
# The root gates' trees are balanced each on its own, so two flops behind
# different root gates can be apart in shift mode by more than a hold time. Flops
# are therefore chained group by group, and the chains cross between groups only
# a few times.
proc root_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    if {[string match u_cg_*.u_cell [$driver getName]]} {
      return [$driver getName]
    }
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
  }
  return {}
}

# ORDER
# Domains follow each other so that only the chains that straddle a change need a
# lockup latch. Inside a domain the flops of each root gate group snake through
# 40 um bands of the core.
set band 40.0
set order {}
foreach domain {core_clk fab_clk pix_clk} {
  set keyed {}
  foreach {inst flop_domain} $flops {
    if {$flop_domain ne $domain} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int([micron $y] / $band)}]
    set along [expr {$row % 2 ? -[micron $x] : [micron $x]}]
    lappend keyed [list $row $along $inst [root_gate [[$inst findITerm CLK] getNet]]]
  }
  set domain_order {}
  foreach item [lsort -index 3 [lsort -integer -index 0 [lsort -real -index 1 $keyed]]] {
    lappend domain_order [lindex $item 2]
  }

  # The last flop of a domain feeds a lockup latch, so it must not be a first stage.
  for {set index [expr {[llength $domain_order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [[lindex $domain_order $index] getName]]} {
      set domain_order [concat [lreplace $domain_order $index $index] [list [lindex $domain_order $index]]]
      break
    }
  }
  lappend order {*}$domain_order
}

# CHAINS
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $order $first $last]
  set tail [lindex $members end]
  if {[dict exists $first_stage [$tail getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [[lindex $members $index] getName]]} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        break
      }
    }
  }
  lappend chains $members
}

# STITCHING
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_high]
set latch_reset [odb::dbNet_create $block scan_lockup_release]
[$tie_high findITerm L_HI] connect $latch_reset

proc output_net {inst name} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set latches 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$input eq "NULL"} {
    set input [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $input
  }
  set previous {}
  foreach inst $members {
    set link $input
    if {$previous ne {}} {
      set link [output_net $previous scan_link_[$previous getId]]
      set is_early [dict exists $early [$previous getName]]
      if {$is_early || [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
        # The latch holds the last bit of the old domain for half a cycle, so a
        # later clock on the new side can't take the next one.
        set latch_name scan_lockup_[expr {$is_early ? "tap_" : ""}]${chain}_$latches
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] $latch_name]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $link
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $latch_reset
        set link [odb::dbNet_create $block scan_lockup_q_${chain}_$latches]
        [$latch findITerm Q] connect $link
        incr latches
      }
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $link
    set previous $inst
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $tie_cells} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect [output_net $previous scan_out_$chain]
  lappend lengths [llength $members]
}

# IDLE TIE
set idle [$block findNet scan_data_idle]
if {$idle ne "NULL"} {
  if {[llength [$idle getITerms]] > 1} {
    error "scan: [expr {[llength [$idle getITerms]] - 1}] scan inputs are left unstitched"
  }
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $idle
}
if {$latches == 0} {
  odb::dbInst_destroy $tie_high
  odb::dbNet_destroy $latch_reset
}
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: chains of $lengths flops, $latches lockup latches"
if {$longest > (1.0 + $chain_balance) * $shortest} {
  error "scan: chains differ by more than [expr {100 * $chain_balance}]%"
}
