--timescale 1ns/1ps
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/async_fifo.sv
tests/unit/async_fifo_tb.sv
