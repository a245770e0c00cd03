source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/banned_masters.tcl

# FROZEN STATE
# Placement and routing work against this state until a later step records
# another.
set reference_state $run_dir/frozen_state.txt
write_layout_state $reference_state
file delete $run_dir/sized_cells.txt

# PARASITICS
# The routed layout is extracted before any edit, so every untouched net keeps
# its extracted wires through the repairs.
extract_corners $rcx_rules $run_dir/frozen.spef

# ROUTING SESSION
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# REPLACEMENTS
# Each delay gate becomes the smallest plain buffer in place, and hold repair
# adds what its path still needs. Each four-input mux becomes a tree of three
# two-input muxes. Pins of both come from the Liberty functions.
set hold_buffer sg13g2_buf_1
set mux2_master sg13g2_mux2_1
set liberty_cells [read_liberty_cells $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
if {$hold_buffer in $banned_masters || ![is_buffer [dict get $liberty_cells $hold_buffer]]} {
  error "eco: $hold_buffer is banned or no buffer"
}
set mux2_pins [mux_pins [dict get $liberty_cells $mux2_master] 1]
if {$mux2_master in $banned_masters || $mux2_pins eq {}} {
  error "eco: $mux2_master is banned or no two-input mux"
}
set mux2_output [lindex [dict get $liberty_cells $mux2_master outputs] 0]
set mux2_lib_master [[ord::get_db] findMaster $mux2_master]

set block [ord::get_db_block]
set swapped 0
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned_masters} {
    continue
  }
  set name [$inst getName]
  set cell [dict get $liberty_cells $master]
  if {[is_buffer $cell]} {
    replace_cell [get_cells $name] $hold_buffer
    incr swapped
    continue
  }
  set pins [mux_pins $cell 2]
  if {$pins eq {}} {
    error "eco: $name is a banned $master, which is neither a buffer nor a four-input mux"
  }

  # The first select picks within each pair of data inputs, the second between
  # the pairs.
  lassign [dict get $pins selects] low_select high_select
  set net_of [dict create]
  foreach pin [concat [dict get $cell inputs] [dict get $cell outputs]] {
    dict set net_of $pin [[$inst findITerm $pin] getNet]
  }
  set output_net [dict get $net_of [lindex [dict get $cell outputs] 0]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set low_net [odb::dbNet_create $block ${name}_low]
  set high_net [odb::dbNet_create $block ${name}_high]
  set mux_nets [list $low_net $high_net $output_net]
  set mux_data [list [lrange [dict get $pins data] 0 1] [lrange [dict get $pins data] 2 3] {}]
  set mux_selects [list $low_select $low_select $high_select]
  foreach suffix {low high out} output $mux_nets data $mux_data select $mux_selects {
    set mux [odb::dbInst_create $block $mux2_lib_master ${name}_$suffix]
    $mux setOrient $orient
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    [$mux findITerm [dict get $mux2_pins selects]] connect [dict get $net_of $select]
    [$mux findITerm $mux2_output] connect $output
    if {$suffix eq "out"} {
      set inputs [list $low_net $high_net]
    } else {
      set inputs [lmap pin $data {dict get $net_of $pin}]
    }
    foreach pin [dict get $mux2_pins data] net $inputs {
      [$mux findITerm $pin] connect $net
    }
  }
  incr split
}
global_connect
puts "eco: $swapped delay gates made buffers, $split four-input muxes split"
