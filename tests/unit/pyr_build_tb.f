--timescale 1ns/1ps
+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/efov_pkg.sv
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/clock_gate.sv
rtl/async_fifo.sv
rtl/sram_512x64.sv
rtl/sram_256x64.sv
rtl/frame_rx.sv
rtl/cfg_regs.sv
rtl/pyr_build.sv
rtl/frame_banks.sv
tests/unit/pyr_build_tb.sv
