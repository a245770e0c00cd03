--timescale 1ns/1ps
rtl/efov_pkg.sv
rtl/seq_ctrl.sv
tests/unit/seq_ctrl_tb.sv
