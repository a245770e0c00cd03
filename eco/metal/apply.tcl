source [file dirname [info script]]/../procs.tcl

# BASE STATE
# Every cell must come through the stage as it stands here, and the change
# report counts against it.
set reference_state $run_dir/frozen_state.txt
write_layout_state $reference_state

# ROUTING SESSION
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CONNECTIONS
# A used spare and the tie net that it leaves lose their hold marks, which stop
# any change of connection.
set block [ord::get_db_block]
set metal_insts [dict create]
proc metal_connect {inst_name pin kind net_name} {
  global block metal_insts
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$kind eq "net" && $net eq "NULL"} {
    error "metal: no net $net_name"
  }
  if {$kind eq "new"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
      dict set metal_insts net:$net_name 1
    } elseif {![dict exists $metal_insts net:$net_name]} {
      error "metal: new net $net_name is already in the layout"
    }
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set metal_insts $inst_name 1
}
source $::env(METAL_CHANGE)

foreach name [dict keys $metal_insts] {
  if {[string match spare_* $name] && [$block findInst $name] ne "NULL"} {
    [$block findInst $name] setDoNotTouch 1
  }
}
puts "metal: [llength [lsearch -all -not -glob [dict keys $metal_insts] net:*]] cells rewired, [llength [lsearch -all -glob [dict keys $metal_insts] net:*]] nets made"

# PROTECTED NETS
set ruled [apply_protection [net_classes]]
puts "metal: [llength $ruled] protected nets take the wide-spacing rule"

# TOUCHED NETS
# Nets whose pins changed lose their wires and get new guides. Nothing else
# changes, so the compare against the base state also proves that no cell was
# added, removed, resized or moved.
set reference [read_layout_state $reference_state]
set changes [compare_layout $reference]
foreach kind {added removed resized moved} {
  if {[dict get $changes $kind] ne {}} {
    error "metal: cells $kind: [lrange [dict get $changes $kind] 0 4]"
  }
}
set cleared 0
foreach name [dict get $changes nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "metal: [llength [dict get $changes nets]] touched nets, $cleared with wires cleared"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $run_dir/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "metal: $violations router violations"
