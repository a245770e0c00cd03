# EDGES
# Frame stream west and fabric streams east, both across the band between the
# strips. Clock, reset and test pins go south into the gap between the strip
# columns, the one way into the band that no macro blocks.
set south_full [[find_macro *full_a_odd*] getBBox]
set north_full [[find_macro *full_a_even*] getBBox]
set band_y0 [micron [$south_full yMax]]
set band_y1 [micron [$north_full yMin]]
set gap_x0 [micron [$south_full xMax]]
set gap_x1 [micron [[[find_macro *full_b_odd*] getBBox] xMin]]
set band [format "%.2f-%.2f" [expr {$band_y0 + 20}] [expr {$band_y1 - 20}]]
set gap [format "%.2f-%.2f" [expr {$gap_x0 + 8}] [expr {$gap_x1 - 8}]]

# CORE CLOCK AND RESET
# Both sit in the middle of the gap, where the clock trunk starts.
set gap_middle [expr {($gap_x0 + $gap_x1) / 2.0}]
set die_y0 [micron [[[ord::get_db_block] getDieArea] yMin]]
place_pin -pin_name core_clk -layer $pin_layer_ver -location [list [expr {$gap_middle - 0.96}] $die_y0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_ver -location [list [expr {$gap_middle + 0.96}] $die_y0] -force_to_die_boundary

# WEST: FRAME STREAM
set_io_pin_constraint -pin_names [port_names {pix_clk pix_rst_n s_frame_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names s_frame_tdata*] -group -order

# EAST: TILES AND RESULTS
set_io_pin_constraint -pin_names [port_names {fab_clk fab_rst_n s_tile_* m_tile_* m_result_*}] -region right:$band
foreach bus {s_tile_tdata* m_tile_tdata* m_result_tdata*} {
  set_io_pin_constraint -pin_names [port_names $bus] -group -order
}

# SOUTH: TEST
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] -region bottom:$gap

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks
