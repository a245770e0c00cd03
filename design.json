{
  "top": "efov",
  "files": [
    "rtl/efov_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_out_port.sv",
    "rtl/csa_adder.sv",
    "rtl/solver_blen.sv",
    "rtl/solver_mul.sv",
    "rtl/solver_recip.sv",
    "rtl/frame_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/pyr_build.sv",
    "rtl/frame_banks.sv",
    "rtl/warp_agen.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane.sv",
    "rtl/lane_tree.sv",
    "rtl/acc_bank.sv",
    "rtl/solver.sv",
    "rtl/tile_rx.sv",
    "rtl/tile_blend.sv",
    "rtl/tile_tx.sv",
    "rtl/result_tx.sv",
    "rtl/seq_ctrl.sv",
    "rtl/efov.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efov_tb",
    "files": [
      "tb/efov_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=drop",
      "+test=config_between",
      "+test=sweep",
      "+test=texture",
      "+test=notiles",
      "+test=settings",
      "+test=resets_alone +seed=1",
      "+test=resets_together +seed=2",
      "+test=resets_abort +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/efov_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/efov_func.sdc",
      "constraints/efov_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_iteration_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
