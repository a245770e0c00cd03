--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/frame_rx.sv
tests/unit/frame_rx_tb.sv
