// Result packet serialiser and its crossing to the fabric port.
module result_tx (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [7:0][31:0] res_words,
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  output logic [31:0]      m_result_tdata,
  output logic             m_result_tlast,
  output logic             m_result_tvalid,
  input  logic             m_result_tready
);

  // PACKET REGISTER
  // The packet is copied when it is taken, so the sequencer may change its words at once.
  logic [7:0][31:0] words;
  logic [2:0]       word_index;
  logic             busy;
  logic             fifo_wr_valid;
  logic             fifo_wr_ready;
  logic             fab_in_reset;

  assign res_ready     = !busy && !fab_in_reset;
  assign fifo_wr_valid = busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy       <= 1'b0;
      word_index <= 3'd0;
      words      <= '0;
    end else if (fab_in_reset) begin
      // A packet not yet fully queued is lost with the fabric reset, as a queued one is.
      busy       <= 1'b0;
      word_index <= 3'd0;
    end else if (res_valid && res_ready) begin
      busy       <= 1'b1;
      word_index <= 3'd0;
      words      <= res_words;
    end else if (fifo_wr_valid && fifo_wr_ready) begin
      busy       <= (word_index != 3'd7);
      word_index <= word_index + 3'd1;
      words      <= {32'd0, words[7:1]};
    end
  end

  // CLOCK CROSSING
  logic        fifo_rd_valid;
  logic        fifo_rd_ready;
  logic [32:0] fifo_rd_data;
  logic        core_in_reset;

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk           (core_clk),
    .wr_rst_n         (core_rst_n),
    .wr_valid         (fifo_wr_valid),
    .wr_ready         (fifo_wr_ready),
    .wr_data          ({word_index == 3'd7, words[0]}),
    .wr_peer_in_reset (fab_in_reset),
    .rd_clk           (fab_clk),
    .rd_rst_n         (fab_rst_n),
    .rd_valid         (fifo_rd_valid),
    .rd_ready         (fifo_rd_ready),
    .rd_data          (fifo_rd_data),
    .rd_peer_in_reset (core_in_reset)
  );

  // PORT REGISTER
  // The abort beat is a zero word with tlast.
  localparam logic [32:0] ABORT_BEAT = {1'b1, 32'd0};

  logic [32:0] port_data;

  stream_out_port #(
    .WIDTH      (33),
    .LAST_BIT   (32),
    .ABORT_BEAT (ABORT_BEAT)
  ) u_port (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .peer_in_reset (core_in_reset),
    .in_valid      (fifo_rd_valid),
    .in_ready      (fifo_rd_ready),
    .in_data       (fifo_rd_data),
    .out_valid     (m_result_tvalid),
    .out_ready     (m_result_tready),
    .out_data      (port_data)
  );

  assign m_result_tlast = port_data[32];
  assign m_result_tdata = port_data[31:0];

endmodule
