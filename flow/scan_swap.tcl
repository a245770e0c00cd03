# SCAN FLOPS
# Each flip-flop is rebuilt as its scan twin under the same name. SCD waits on a
# tie cell until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
set scan_data_idle [odb::dbNet_create $block scan_data_idle]
[$tie_low findITerm L_LO] connect $scan_data_idle

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $scan_data_idle
  incr swapped
}

# CLOCK GATE TEST PINS
# Synthesis ties SCE of the gates that it infers, so shift mode would stop their
# clocks. Every gate takes scan_en instead.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {[$test_pin getNet] ne $scan_enable} {
    set old [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[[$driver getMaster] getName] in $tie_cells} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
}
global_connect

puts "scan: $swapped flip-flops now scan flops, $gates clock gates moved onto scan_en"
if {$swapped == 0} {
  error "scan: no flip-flop was swapped"
}
