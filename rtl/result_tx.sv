// Result packet serialiser and its crossing to the fabric port.
module result_tx (
  input  logic             core_clk,
  input  logic             data_clk,   // clock of the FIFO words
  input  logic             core_rst_n,
  input  logic             res_valid,
  output logic             res_ready,
  output logic             res_sent,   // every queued word has left the port
  input  logic [7:0][31:0] res_words,
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  output logic [31:0]      m_result_tdata,
  output logic             m_result_tlast,
  output logic             m_result_tvalid,
  input  logic             m_result_tready
);

  // SERIALISER
  // Words go straight from res_words, which must hold while res_valid waits, and
  // res_ready comes with the eighth. A fabric reset in mid-packet starts it again.
  logic [2:0] word_index;
  logic       fifo_wr_ready;
  logic       fab_in_reset;

  assign res_ready = fifo_wr_ready && (word_index == 3'd7);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_index <= 3'd0;
    end else if (fab_in_reset) begin
      word_index <= 3'd0;
    end else if (res_valid && fifo_wr_ready) begin
      word_index <= word_index + 3'd1;
    end
  end

  // CLOCK CROSSING
  // The port pops a packet's last word only when the fabric takes it, so the
  // write side's count of free entries, which follows the read pointer through
  // its synchroniser, reaches the depth only once the packet has left.
  logic [3:0]  fifo_free;
  logic        fifo_rd_valid;
  logic        fifo_rd_ready;
  logic [32:0] fifo_rd_data;
  logic        core_in_reset;

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk           (core_clk),
    .wr_data_clk      (data_clk),
    .wr_rst_n         (core_rst_n),
    .wr_valid         (res_valid),
    .wr_ready         (fifo_wr_ready),
    .wr_data          ({word_index == 3'd7, res_words[word_index]}),
    .wr_peer_in_reset (fab_in_reset),
    .wr_free          (fifo_free),
    .rd_clk           (fab_clk),
    .rd_rst_n         (fab_rst_n),
    .rd_valid         (fifo_rd_valid),
    .rd_ready         (fifo_rd_ready),
    .rd_data          (fifo_rd_data),
    .rd_peer_in_reset (core_in_reset)
  );

  assign res_sent = (fifo_free == 4'd8);

  // PORT REGISTER
  // The abort beat is a zero word with tlast. After exactly seven words a zero
  // word without tlast goes ahead of it, so that no aborted packet has eight.
  localparam logic [32:0] ABORT_BEAT = {1'b1, 32'd0};

  logic [32:0] port_data;

  stream_out_port #(
    .WIDTH        (33),
    .LAST_BIT     (32),
    .DATA_BITS    (32),
    .ABORT_BEAT   (ABORT_BEAT),
    .PACKET_BEATS (8),
    .HOLD_LAST    (1'b1)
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
