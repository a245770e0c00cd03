--timescale 1ns/1ps
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/stream_out_port.sv
rtl/tile_tx.sv
tests/unit/tile_tx_tb.sv
