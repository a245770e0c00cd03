# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# Functional mode: scan shift is off and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset bypass and the SRAM test deselect are off.
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_tile_tready m_tile_tdata* m_tile_tuser m_tile_tlast m_tile_tvalid m_result_tdata* m_result_tlast m_result_tvalid}]

source /opt/signoff/sdc.tcl

# FRAME STREAM
set outside [at_mean_arrival pix_clk]
set frame_inputs [get_ports {s_frame_tdata* s_frame_tuser* s_frame_tlast s_frame_tvalid}]
set_input_delay {*}$outside -max 5.6 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs
set_output_delay {*}$outside -max 5.6 [get_ports s_frame_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_frame_tready]

# TILE AND RESULT STREAMS
set outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {s_tile_tdata* s_tile_tuser s_tile_tlast s_tile_tvalid m_tile_tready m_result_tready}]
set fabric_outputs [get_ports {s_tile_tready m_tile_tdata* m_tile_tuser m_tile_tlast m_tile_tvalid m_result_tdata* m_result_tlast m_result_tvalid}]
set_input_delay {*}$outside -max 5.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 5.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# TEST PORTS
set outside [at_mean_arrival core_clk]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESETS
# Each reset is asserted asynchronously and released through a synchroniser in its
# own domain, so the port is bounded by that domain's period and has no hold check.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports core_rst_n]
# Asynchronous reset, see above.
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous reset into the pixel domain's synchroniser.
set_max_delay -ignore_clock_latency 12.5 -from [get_ports pix_rst_n]
# Asynchronous reset, see above.
set_false_path -hold -from [get_ports pix_rst_n]
# Asynchronous reset into the fabric domain's synchroniser.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports fab_rst_n]
# Asynchronous reset, see above.
set_false_path -hold -from [get_ports fab_rst_n]

# CROSSINGS
# Every functional path between two clocks ends in a two-flop synchroniser or is FIFO
# data that a synchronised Gray pointer qualifies. Each is bounded by the shorter
# period of the pair, which also keeps the skew between pointer bits under one period,
# and has no hold check because the clocks are asynchronous.
# The same bounds take the scan paths that change clock: scan_in into a chain's first
# flop, the link where a chain changes domain and a chain's last flop into scan_out.
# No data uses them while scan_en is 0, and shift mode times them at 40 ns.
# Pixel to core: frame FIFO pointers, data and reset state.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks pix_clk] -to [get_clocks core_clk]
# Pixel to core, asynchronous.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
# Core to pixel: frame FIFO read pointer and reset state.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks pix_clk]
# Core to pixel, asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
# Fabric to core: tile FIFO pointers, data and reset state.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Fabric to core, asynchronous.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Core to fabric: tile and result FIFO pointers, data and reset state.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Core to fabric, asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to pixel: reset state only.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks fab_clk] -to [get_clocks pix_clk]
# Fabric to pixel, asynchronous.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]
