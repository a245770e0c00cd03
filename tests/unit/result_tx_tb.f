--timescale 1ns/1ps
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
rtl/stream_out_port.sv
rtl/result_tx.sv
tests/unit/result_tx_tb.sv
