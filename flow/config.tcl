# KIT
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner       slow_1p08V_125C
set sram_corner  slow_1p08V_125C
set site         CoreSite
set rc_file      $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules    $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# FLOORPLAN
set target_utilization 0.53
set die_aspect         1.5
set floorplan_die      {2437.92 1625.40}   ;# fixed at the 1.1 freeze, derived at 53% and 3:2
set core_margin        {10.08 11.34}      ;# x and y, whole tracks and rows
set macro_halo         40.0
set strip_gap          120.0               ;# between the two macro columns of a strip, the pyramid buses' way out
set pyramid_channel    100.0               ;# pyramid bank to full-resolution bank
set tile_channel       160.0               ;# between tile_p and tile_q
set fabric_margin      250.0               ;# east of the tile pair, for the fabric-side and blender logic

# PINS
set pin_layer_hor Metal3
set pin_layer_ver Metal2

# POWER GRID
set rail_width        0.44
set strap_m5_width    2.0
set strap_tm1_width   5.0
set strap_tm1_pitch   100.8
set sram_strap_pitch  15.0

# SCAN
set scan_chains     8
set scan_flop_map   {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set lockup_latch    sg13g2_dllrq_1
set chain_balance   0.10

# PLACEMENT
set place_density   0.60
set tie_cells       {sg13g2_tiehi sg13g2_tielo}

# ROUTING
set signal_layers   Metal2-Metal5
set clock_layers    Metal2-Metal5
set layer_adjust    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
