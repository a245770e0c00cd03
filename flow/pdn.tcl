# SUPPLY NETS
# The SRAM array supply joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails drop straight to TopMetal1, whose straps are also the block's supply pins.
# Metal5 straps parallel to the rails would block those via stacks and gain
# nothing, so Metal5 carries supply only over the SRAMs. The chip joins the block
# from TopMetal2, which stays free here.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# VDD! covers only the lowest 38.8 um of each bank and VDDARRAY! starts 45.5 um up,
# so Metal5 straps repeat every 15 um to cross both in either orientation.
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -halo 0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_m5_width -pitch $sram_strap_pitch -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
