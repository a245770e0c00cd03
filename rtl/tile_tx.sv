// Tile output stream from the core to the fabric port.
module tile_tx (
  input  logic        core_clk,
  input  logic        data_clk,   // clock of the FIFO words
  input  logic        core_rst_n,
  input  logic        tt_valid,
  output logic        tt_ready,
  input  logic [63:0] tt_data,
  input  logic        tt_user,
  input  logic        tt_last,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic [63:0] m_tile_tdata,
  output logic        m_tile_tuser,
  output logic        m_tile_tlast,
  output logic        m_tile_tvalid,
  input  logic        m_tile_tready
);

  // Beat packing is {tlast, tuser, tdata}. The abort beat has tuser, tlast and tdata[49].
  localparam logic [65:0] ABORT_BEAT = {1'b1, 1'b1, 14'd0, 1'b1, 49'd0};

  // CLOCK CROSSING
  logic        fifo_valid;
  logic        fifo_ready;
  logic [65:0] fifo_data;
  logic        core_in_reset;

  async_fifo #(
    .WIDTH      (66),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk           (core_clk),
    .wr_data_clk      (data_clk),
    .wr_rst_n         (core_rst_n),
    .wr_valid         (tt_valid),
    .wr_ready         (tt_ready),
    .wr_data          ({tt_last, tt_user, tt_data}),
    .wr_peer_in_reset (),
    .wr_free          (),
    .rd_clk           (fab_clk),
    .rd_rst_n         (fab_rst_n),
    .rd_valid         (fifo_valid),
    .rd_ready         (fifo_ready),
    .rd_data          (fifo_data),
    .rd_peer_in_reset (core_in_reset)
  );

  // PORT REGISTER
  logic [65:0] port_data;

  stream_out_port #(
    .WIDTH      (66),
    .LAST_BIT   (65),
    .DATA_BITS  (64),
    .ABORT_BEAT (ABORT_BEAT)
  ) u_port (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .peer_in_reset (core_in_reset),
    .in_valid      (fifo_valid),
    .in_ready      (fifo_ready),
    .in_data       (fifo_data),
    .out_valid     (m_tile_tvalid),
    .out_ready     (m_tile_tready),
    .out_data      (port_data)
  );

  assign m_tile_tlast = port_data[65];
  assign m_tile_tuser = port_data[64];
  assign m_tile_tdata = port_data[63:0];

endmodule
