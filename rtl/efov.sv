// Top level of the extended-field-of-view mosaicking engine.
module efov
  import efov_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // FRAME STREAM
  input  logic [63:0] s_frame_tdata,
  input  logic [1:0]  s_frame_tuser,
  input  logic        s_frame_tlast,
  input  logic        s_frame_tvalid,
  output logic        s_frame_tready,

  // TILE STREAMS
  input  logic [63:0] s_tile_tdata,
  input  logic        s_tile_tuser,
  input  logic        s_tile_tlast,
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  output logic [63:0] m_tile_tdata,
  output logic        m_tile_tuser,
  output logic        m_tile_tlast,
  output logic        m_tile_tvalid,
  input  logic        m_tile_tready,

  // RESULT STREAM
  output logic [31:0] m_result_tdata,
  output logic        m_result_tlast,
  output logic        m_result_tvalid,
  input  logic        m_result_tready,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic pix_reset_n;
  logic fab_reset_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rst_pix (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  reset_sync u_rst_fab (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_reset_n)
  );

  // The input readies clear on the core reset too, so neither input port takes a
  // beat while the core is in reset. The two raw resets are combined ahead of one
  // synchroniser, so that each ready's reset net has a single register as driver.
  logic pix_ready_reset_n;
  logic fab_ready_reset_n;

  reset_sync u_rst_ready_pix (
    .clk       (pix_clk),
    .rst_n_in  (core_rst_n & pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_ready_reset_n)
  );

  reset_sync u_rst_ready_fab (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n & fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_ready_reset_n)
  );

  // ROOT CLOCK GATES
  logic lanes_clk_en;
  logic solver_clk_en;
  logic pyr_clk_en;
  logic blend_clk_en;
  logic seq_clk_en;
  logic banks_clk_en;
  logic pix_clk_en;
  logic fab_clk_en;
  logic lanes_clk;
  logic solver_clk;
  logic pyr_clk;
  logic blend_clk;
  logic seq_clk;
  logic banks_clk;
  logic pix_gated_clk;
  logic fab_gated_clk;

  clock_gate u_cg_lanes (
    .clk     (core_clk),
    .enable  (lanes_clk_en),
    .scan_en (scan_en),
    .gclk    (lanes_clk)
  );

  clock_gate u_cg_solver (
    .clk     (core_clk),
    .enable  (solver_clk_en),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  clock_gate u_cg_pyr (
    .clk     (core_clk),
    .enable  (pyr_clk_en),
    .scan_en (scan_en),
    .gclk    (pyr_clk)
  );

  clock_gate u_cg_blend (
    .clk     (core_clk),
    .enable  (blend_clk_en),
    .scan_en (scan_en),
    .gclk    (blend_clk)
  );

  clock_gate u_cg_seq (
    .clk     (core_clk),
    .enable  (seq_clk_en),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  clock_gate u_cg_banks (
    .clk     (core_clk),
    .enable  (banks_clk_en),
    .scan_en (scan_en),
    .gclk    (banks_clk)
  );

  // The port clocks' root gates leave out the port registers, the readies, the
  // FIFO pointers and the synchronisers, which stay on the ungated clock.
  clock_gate u_cg_pix (
    .clk     (pix_clk),
    .enable  (pix_clk_en),
    .scan_en (scan_en),
    .gclk    (pix_gated_clk)
  );

  clock_gate u_cg_fab (
    .clk     (fab_clk),
    .enable  (fab_clk_en),
    .scan_en (scan_en),
    .gclk    (fab_gated_clk)
  );

  // FRAME INPUT AND CONFIGURATION
  logic        fr_valid;
  logic        fr_ready;
  logic [63:0] fr_data;
  logic [1:0]  fr_user;
  logic        fr_last;
  logic        pix_in_reset;
  logic        pyr_fr_valid;
  logic        pyr_fr_ready;
  logic        fr_fire;
  cfg_t        cfg_active;

  frame_rx u_frame_rx (
    .pix_clk        (pix_clk),
    .pix_gated_clk  (pix_gated_clk),
    .pix_rst_n      (pix_reset_n),
    .ready_rst_n    (pix_ready_reset_n),
    .s_frame_tdata  (s_frame_tdata),
    .s_frame_tuser  (s_frame_tuser),
    .s_frame_tlast  (s_frame_tlast),
    .s_frame_tvalid (s_frame_tvalid),
    .s_frame_tready (s_frame_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_data        (fr_data),
    .fr_user        (fr_user),
    .fr_last        (fr_last),
    .pix_in_reset   (pix_in_reset),
    .gate_enable    (pix_clk_en)
  );

  // A beat moves only on an edge that reaches the pyramid builder, so both
  // sides of the handshake are held by its gate enable.
  assign pyr_fr_valid = fr_valid & pyr_clk_en;
  assign fr_ready     = pyr_fr_ready & pyr_clk_en;
  assign fr_fire      = fr_valid & fr_ready;

  // The configuration loads only on a frame beat, which moves only on an edge
  // of the pyramid builder's clock.
  cfg_regs u_cfg_regs (
    .clk        (pyr_clk),
    .rst_n      (core_reset_n),
    .beat       (fr_fire),
    .data       (fr_data),
    .user       (fr_user),
    .last       (fr_last),
    .cfg_active (cfg_active)
  );

  // PYRAMID BUILDER AND FRAME BANKS
  logic             cap_allow;
  logic             cap_set;
  logic             cap_start;
  logic             cap_done;
  logic             cap_fail;
  logic             cap_drop;
  logic             cap_active;
  logic             bank_set;
  logic [3:0]       pb_en;
  logic [3:0]       pb_en_next;
  logic [3:0]       pb_we;
  logic [3:0][8:0]  pb_addr;
  logic [3:0][63:0] pb_wdata;
  logic [3:0][63:0] pb_rdata;
  logic             pyr_idle;
  logic [7:0]       lf_en;
  logic [7:0]       lf_en_next;
  logic [7:0][8:0]  lf_addr;
  logic [7:0][63:0] lf_rdata;

  pyr_build u_pyr_build (
    .clk          (pyr_clk),
    .rst_n        (core_reset_n),
    .fr_valid     (pyr_fr_valid),
    .fr_ready     (pyr_fr_ready),
    .fr_data      (fr_data),
    .fr_user      (fr_user),
    .fr_last      (fr_last),
    .pix_in_reset (pix_in_reset),
    .cfg_active   (cfg_active),
    .cap_allow    (cap_allow),
    .cap_set      (cap_set),
    .cap_start    (cap_start),
    .cap_done     (cap_done),
    .cap_fail     (cap_fail),
    .cap_drop     (cap_drop),
    .cap_active   (cap_active),
    .bank_set     (bank_set),
    .pb_en        (pb_en),
    .pb_en_next   (pb_en_next),
    .pb_we        (pb_we),
    .pb_addr      (pb_addr),
    .pb_wdata     (pb_wdata),
    .pb_rdata     (pb_rdata),
    .idle         (pyr_idle)
  );

  // The banks' tap gates sit behind the banks' root gate, so their early taps
  // are quiet in idle.
  frame_banks u_banks (
    .clk        (banks_clk),
    .read_clk   (banks_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .cap_active (cap_active),
    .cap_set    (bank_set),
    .pb_en      (pb_en),
    .pb_en_next (pb_en_next),
    .pb_we      (pb_we),
    .pb_addr    (pb_addr),
    .pb_wdata   (pb_wdata),
    .pb_rdata   (pb_rdata),
    .lf_en      (lf_en),
    .lf_en_next (lf_en_next),
    .lf_addr    (lf_addr),
    .lf_rdata   (lf_rdata)
  );

  // SEQUENCER
  logic               ref_set;
  logic               reg_start;
  logic [1:0]         reg_level;
  logic               acc_clear;
  logic               acc_done;
  system_t            acc;
  logic               first_read;
  logic               last_read;
  logic               solver_init;
  logic               iter_start;
  logic [4:0]         singular_log2;
  logic [7:0]         conv_t;
  logic [7:0]         conv_theta;
  logic               iter_done;
  logic               singular;
  logic               converged;
  logic               clamped;
  logic signed [15:0] tx;
  logic signed [15:0] ty;
  logic signed [15:0] th;
  logic signed [15:0] cosv;
  logic signed [15:0] sinv;
  logic               pose_first;
  logic               pose_start;
  logic               pose_done;
  pose_t              pose;
  logic               solver_idle;
  logic               res_valid;
  logic               res_ready;
  logic               res_sent;
  logic [7:0][31:0]   res_words;
  logic               blend_active;
  logic               blend_set;
  logic [15:0]        blend_frame;
  logic [2:0]         feather_log2;
  logic               blend_end;
  logic               fab_in_reset;
  logic               warp_busy;
  logic               tr_valid;
  logic               blend_idle;

  seq_ctrl #(
    .LANES (LANES)
  ) u_seq_ctrl (
    .clk           (core_clk),
    .seq_clk       (seq_clk),
    .rst_n         (core_reset_n),
    .cfg_active    (cfg_active),
    .cap_allow     (cap_allow),
    .cap_set       (cap_set),
    .cap_start     (cap_start),
    .cap_done      (cap_done),
    .cap_fail      (cap_fail),
    .cap_drop      (cap_drop),
    .ref_set       (ref_set),
    .reg_start     (reg_start),
    .reg_level     (reg_level),
    .acc_clear     (acc_clear),
    .acc_done      (acc_done),
    .acc_nmasked   (acc.nmasked),
    .first_read    (first_read),
    .last_read     (last_read),
    .solver_init   (solver_init),
    .iter_start    (iter_start),
    .singular_log2 (singular_log2),
    .conv_t        (conv_t),
    .conv_theta    (conv_theta),
    .iter_done     (iter_done),
    .singular      (singular),
    .converged     (converged),
    .clamped       (clamped),
    .tx            (tx),
    .ty            (ty),
    .th            (th),
    .pose_first    (pose_first),
    .pose_start    (pose_start),
    .pose_done     (pose_done),
    .pose          (pose),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_sent      (res_sent),
    .res_words     (res_words),
    .blend_active  (blend_active),
    .blend_set     (blend_set),
    .blend_frame   (blend_frame),
    .feather_log2  (feather_log2),
    .blend_end     (blend_end),
    .fab_in_reset  (fab_in_reset),
    .warp_busy     (warp_busy),
    .frame_pending (fr_valid),
    .pix_in_reset  (pix_in_reset),
    .pyr_idle      (pyr_idle),
    .solver_idle   (solver_idle),
    .tile_pending  (tr_valid),
    .blend_idle    (blend_idle),
    .lanes_clk_en  (lanes_clk_en),
    .solver_clk_en (solver_clk_en),
    .pyr_clk_en    (pyr_clk_en),
    .blend_clk_en  (blend_clk_en),
    .seq_clk_en    (seq_clk_en),
    .banks_clk_en  (banks_clk_en)
  );

  // WARP GENERATOR AND BANK FETCH
  logic                       blend_start;
  logic signed [31:0]         blend_dx0;
  logic signed [31:0]         blend_dy0;
  logic                       pt_valid;
  logic                       pt_ready;
  logic                       pt_blend;
  logic [1:0]                 pt_level;
  logic                       pt_last;
  lane_point_t [LANES-1:0]    pt;
  logic                       li_valid;
  logic                       li_blend;
  logic [1:0]                 li_level;
  logic                       li_last;
  lane_input_t [LANES-1:0]    li;

  warp_agen #(
    .LANES (LANES)
  ) u_warp_agen (
    .clk         (lanes_clk),
    .rst_n       (core_reset_n),
    .reg_start   (reg_start),
    .reg_level   (reg_level),
    .cosv        (cosv),
    .sinv        (sinv),
    .tx          (tx),
    .ty          (ty),
    .blend_start (blend_start),
    .pose_c      (pose.c),
    .pose_s      (pose.s),
    .blend_dx0   (blend_dx0),
    .blend_dy0   (blend_dy0),
    .blend_abort (fab_in_reset),
    .busy        (warp_busy),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_blend    (pt_blend),
    .pt_level    (pt_level),
    .pt_last     (pt_last),
    .pt          (pt)
  );

  lane_fetch #(
    .LANES (LANES)
  ) u_lane_fetch (
    .clk        (lanes_clk),
    .rst_n      (core_reset_n),
    .ref_set    (ref_set),
    .blend_set  (blend_set),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_blend   (pt_blend),
    .pt_level   (pt_level),
    .pt_last    (pt_last),
    .pt         (pt),
    .lf_en      (lf_en),
    .lf_en_next (lf_en_next),
    .lf_addr    (lf_addr),
    .lf_rdata   (lf_rdata),
    .li_valid   (li_valid),
    .li_blend   (li_blend),
    .li_level   (li_level),
    .li_last    (li_last),
    .li         (li),
    .first_read (first_read),
    .last_read  (last_read)
  );

  // LANES
  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0]          lane_blend;
  logic [LANES-1:0]          lane_last;
  products_t [LANES-1:0]     prod;
  logic [LANES-1:0]          prod_valid;
  logic [LANES-1:0]          prod_masked;
  blend_sample_t [LANES-1:0] bs;

  for (genvar k = 0; k < LANES; k++) begin : lane_gen
    lane u_lane (
      .clk         (lanes_clk),
      .rst_n       (core_reset_n),
      .in_valid    (li_valid),
      .in_blend    (li_blend),
      .in_level    (li_level),
      .in_last     (li_last),
      .li          (li[k]),
      .out_valid   (lane_valid[k]),
      .out_blend   (lane_blend[k]),
      .out_last    (lane_last[k]),
      .prod        (prod[k]),
      .prod_valid  (prod_valid[k]),
      .prod_masked (prod_masked[k]),
      .bs          (bs[k])
    );
  end

  // LANE TREE AND ACCUMULATORS
  // Blend beats leave the lanes toward the blender only, so they never reach
  // the accumulators or raise their done pulse.
  logic    tree_valid;
  logic    sum_valid;
  logic    sum_last;
  system_t sum;

  assign tree_valid = lane_valid[0] & ~lane_blend[0];

  lane_tree #(
    .LANES (LANES)
  ) u_lane_tree (
    .clk         (lanes_clk),
    .rst_n       (core_reset_n),
    .in_valid    (tree_valid),
    .in_last     (lane_last[0]),
    .prod        (prod),
    .prod_valid  (prod_valid),
    .prod_masked (prod_masked),
    .sum_valid   (sum_valid),
    .sum_last    (sum_last),
    .sum         (sum)
  );

  acc_bank u_acc_bank (
    .clk       (lanes_clk),
    .rst_n     (core_reset_n),
    .clear     (acc_clear),
    .sum_valid (sum_valid),
    .sum_last  (sum_last),
    .sum       (sum),
    .acc       (acc),
    .done      (acc_done)
  );

  // SOLVER
  solver u_solver (
    .clk           (solver_clk),
    .rst_n         (core_reset_n),
    .init          (solver_init),
    .iter_start    (iter_start),
    .level         (reg_level),
    .singular_log2 (singular_log2),
    .conv_t        (conv_t),
    .conv_theta    (conv_theta),
    .acc           (acc),
    .iter_done     (iter_done),
    .singular      (singular),
    .converged     (converged),
    .clamped       (clamped),
    .tx            (tx),
    .ty            (ty),
    .th            (th),
    .cosv          (cosv),
    .sinv          (sinv),
    .pose_first    (pose_first),
    .pose_start    (pose_start),
    .pose_done     (pose_done),
    .pose          (pose),
    .idle          (solver_idle)
  );

  // TILE INPUT AND BLENDER
  logic        tr_ready;
  logic [63:0] tr_data;
  logic        tr_user;
  logic        tr_last;
  logic        blend_tr_valid;
  logic        blend_tr_ready;
  logic        tt_valid;
  logic        tt_ready;
  logic [63:0] tt_data;
  logic        tt_user;
  logic        tt_last;
  logic        bs_valid;

  tile_rx u_tile_rx (
    .fab_clk       (fab_clk),
    .fab_gated_clk (fab_gated_clk),
    .fab_rst_n     (fab_reset_n),
    .ready_rst_n    (fab_ready_reset_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tuser  (s_tile_tuser),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tready (s_tile_tready),
    .accept        (blend_active),
    .frame         (blend_frame),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .tr_valid      (tr_valid),
    .tr_ready      (tr_ready),
    .tr_data       (tr_data),
    .tr_user       (tr_user),
    .tr_last       (tr_last),
    .fab_in_reset  (fab_in_reset),
    .gate_enable   (fab_clk_en)
  );

  // Tile beats move only on edges that reach the blender, as for the frame beats.
  assign blend_tr_valid = tr_valid & blend_clk_en;
  assign tr_ready       = blend_tr_ready & blend_clk_en;
  assign bs_valid       = lane_valid[0] & lane_blend[0];

  tile_blend #(
    .LANES (LANES)
  ) u_tile_blend (
    .clk          (blend_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .blend_active (blend_active),
    .frame_number (blend_frame),
    .feather_log2 (feather_log2),
    .pose         (pose),
    .fab_in_reset (fab_in_reset),
    .blend_end    (blend_end),
    .tr_valid     (blend_tr_valid),
    .tr_ready     (blend_tr_ready),
    .tr_data      (tr_data),
    .tr_user      (tr_user),
    .tr_last      (tr_last),
    .blend_start  (blend_start),
    .blend_dx0    (blend_dx0),
    .blend_dy0    (blend_dy0),
    .warp_busy    (warp_busy),
    .bs_valid     (bs_valid),
    .bs_last      (lane_last[0]),
    .bs           (bs),
    .tt_valid     (tt_valid),
    .tt_ready     (tt_ready),
    .tt_data      (tt_data),
    .tt_user      (tt_user),
    .tt_last      (tt_last),
    .idle         (blend_idle)
  );

  // OUTPUT STREAMS
  tile_tx u_tile_tx (
    .core_clk      (core_clk),
    .data_clk      (blend_clk),
    .core_rst_n    (core_reset_n),
    .tt_valid      (tt_valid),
    .tt_ready      (tt_ready),
    .tt_data       (tt_data),
    .tt_user       (tt_user),
    .tt_last       (tt_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_reset_n),
    .m_tile_tdata  (m_tile_tdata),
    .m_tile_tuser  (m_tile_tuser),
    .m_tile_tlast  (m_tile_tlast),
    .m_tile_tvalid (m_tile_tvalid),
    .m_tile_tready (m_tile_tready)
  );

  result_tx u_result_tx (
    .core_clk        (core_clk),
    .data_clk        (seq_clk),
    .core_rst_n      (core_reset_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_sent        (res_sent),
    .res_words       (res_words),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_reset_n),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready)
  );

  // CHECKS
  // A register behind a root gate that loads from the ungated side must get
  // that cycle's edge.
  a_tile_words_gate: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(tt_valid && tt_ready) || blend_clk_en);
  a_result_words_gate: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !res_valid || seq_clk_en);
  a_bank_read_gate: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(|lf_en || |pb_en) || banks_clk_en);
  a_bank_data_gate: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    (|lf_en || |pb_en) |=> banks_clk_en);
  a_bank_tap_gate: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(|lf_en_next || |pb_en_next) || banks_clk_en);

  // SCAN
  // The chains are stitched after placement, so the outputs only hold their
  // pins here.
  assign scan_out = 8'd0;

endmodule
