# Writes the netlist of a layout, so that simulation and power read one design.
source [file dirname [info script]]/../flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
