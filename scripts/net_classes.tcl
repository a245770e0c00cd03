# Writes the class of every signal net of a layout, as the protected set's query finds it.
source [file dirname [info script]]/../flow/config.tcl
source [file dirname [info script]]/../flow/procs.tcl
source [file dirname [info script]]/../flow/protected_nets.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set classes [net_classes]
set out [open $::env(CHECK_CLASSES) w]
dict for {name class} $classes {
  puts $out "$class $name"
}

# SRAM INPUTS
# Listed beside their own class, since the router judges them apart.
set inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_signal_net [$iterm getNet]]} {
      puts $out "sram_input [[$iterm getNet] getName]"
      incr inputs
    }
  }
}
puts $out "end [dict size $classes] nets $inputs sram_inputs"
close $out

