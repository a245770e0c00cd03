--timescale 1ns/1ps
rtl/efov_pkg.sv
rtl/solver_blen.sv
rtl/solver_mul.sv
rtl/solver_recip.sv
rtl/solver.sv
tests/unit/solver_tb.sv
