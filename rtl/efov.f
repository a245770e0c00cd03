rtl/efov_pkg.sv
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/clock_gate.sv
rtl/async_fifo.sv
rtl/sram_512x64.sv
rtl/sram_256x64.sv
rtl/stream_out_port.sv
rtl/csa_adder.sv
rtl/solver_blen.sv
rtl/solver_mul.sv
rtl/solver_recip.sv
rtl/frame_rx.sv
rtl/cfg_regs.sv
rtl/pyr_build.sv
rtl/frame_banks.sv
rtl/warp_agen.sv
rtl/lane_fetch.sv
rtl/lane.sv
rtl/lane_tree.sv
rtl/acc_bank.sv
rtl/solver.sv
rtl/tile_rx.sv
rtl/tile_blend.sv
rtl/tile_tx.sv
rtl/result_tx.sv
rtl/seq_ctrl.sv
rtl/efov.sv
