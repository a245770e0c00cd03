# CLOCKS
# The tester drives all three clock ports from one 25 MHz source, so the clocks are
# timed together and crossings are ordinary paths.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name pix_clk -period 40.0 -waveform {0 20} [get_ports pix_clk]
create_clock -name fab_clk -period 40.0 -waveform {0 20} [get_ports fab_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the ports and the SRAMs stay deselected.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# FRAME STREAM
set outside [at_mean_arrival pix_clk]
set frame_inputs [get_ports {s_frame_tdata* s_frame_tuser* s_frame_tlast s_frame_tvalid}]
set_input_delay {*}$outside -max 10.0 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs
set_output_delay {*}$outside -max 10.0 [get_ports s_frame_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_frame_tready]

# TILE AND RESULT STREAMS
set outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {s_tile_tdata* s_tile_tuser s_tile_tlast s_tile_tvalid m_tile_tready m_result_tready}]
set fabric_outputs [get_ports {s_tile_tready m_tile_tdata* m_tile_tuser m_tile_tlast m_tile_tvalid m_result_tdata* m_result_tlast m_result_tvalid}]
set_input_delay {*}$outside -max 10.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 10.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# TEST PORTS
set outside [at_mean_arrival core_clk]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESETS
# With test_mode set the resets bypass their synchronisers and reach every flop,
# so each port is bounded by the shift period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {core_rst_n pix_rst_n fab_rst_n}]
# Asynchronous resets, see above.
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n fab_rst_n}]
