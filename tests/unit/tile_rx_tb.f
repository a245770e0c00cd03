--timescale 1ns/1ps
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/tile_rx.sv
tests/unit/tile_rx_tb.sv
