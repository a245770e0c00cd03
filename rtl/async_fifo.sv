// Dual-clock FIFO with Gray pointers and a reset handshake between its two sides.
module async_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_data_clk,    // wr_clk, or a gated copy open on every push
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_peer_in_reset,
  output logic [DEPTH_LOG2:0]   wr_free,        // free entries as the write side sees them
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_peer_in_reset
);

  localparam int DEPTH   = 1 << DEPTH_LOG2;
  localparam int POINTER = DEPTH_LOG2 + 1;

  // A side whose reset is seen keeps its pointer for HOLD cycles, so the other side
  // stops reading it before it jumps back to zero, and stays down for QUIET cycles,
  // so the zero has crossed before the other side resumes. Both assume clocks within
  // a factor of two of each other, as in every mode of this design.
  localparam int HOLD  = 8;
  localparam int QUIET = 16;

  function automatic logic [POINTER-1:0] gray_to_binary(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary[POINTER-1] = gray[POINTER-1];
    for (int i = POINTER - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER-1:0] gray_increment(input logic [POINTER-1:0] gray);
    logic [POINTER-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE

  logic                  wr_live;
  logic                  wr_alive;
  logic [QUIET-1:0]      wr_quiet;
  logic                  wr_peer_alive;
  logic                  wr_run;
  logic                  wr_full;
  logic                  wr_push;
  logic [POINTER-1:0]    wr_gray;
  logic [DEPTH_LOG2-1:0] wr_address;
  logic [POINTER-1:0]    wr_peer_gray;
  logic                  rd_alive;
  logic [POINTER-1:0]    rd_gray;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b0)) u_wr_live (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (1'b1),
    .q     (wr_live)
  );

  sync_bits #(.WIDTH(1)) u_wr_peer_alive (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_alive),
    .q     (wr_peer_alive)
  );

  sync_bits #(.WIDTH(POINTER)) u_wr_peer_gray (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (wr_peer_gray)
  );

  // The quiet count fills from bit 0, so bit 0 tells whether any bit is set and
  // the register holds still while the side runs.
  always_ff @(posedge wr_clk) begin
    if (wr_alive && wr_quiet[0]) begin
      wr_quiet <= '0;
    end else if (!wr_alive) begin
      wr_quiet <= {wr_quiet[QUIET-2:0], 1'b1};
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_alive <= wr_live & (wr_alive | wr_quiet[QUIET-1]);
  end

  assign wr_run     = wr_alive & wr_peer_alive;
  assign wr_full    = wr_gray == {~wr_peer_gray[POINTER-1:POINTER-2], wr_peer_gray[POINTER-3:0]};
  assign wr_ready   = wr_run & ~wr_full;
  assign wr_free    = wr_run ? POINTER'(DEPTH) - (gray_to_binary(wr_gray) - gray_to_binary(wr_peer_gray)) : '0;
  assign wr_push    = wr_valid & wr_ready;
  assign wr_address = DEPTH_LOG2'(gray_to_binary(wr_gray));

  // Only the Gray word is kept, so a push that an entering reset cuts short
  // leaves the pointer either before or after the beat, never in between.
  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      wr_gray <= gray_increment(wr_gray);
    end else if (!wr_run && (!wr_peer_alive || wr_quiet[HOLD-1])) begin
      wr_gray <= '0;
    end
  end

  // The free entry is written whenever there is room and becomes visible only
  // when the pointer moves, so a push cut by an entering reset can't expose a
  // half-written beat. Each word has a gate of its own, and wr_data_clk stops
  // them all while the stream is idle. A write on the push alone would put
  // wr_valid into every word's enable, and synthesis gates no enable that reads
  // a register with an asynchronous reset, as the writers' valids do.
  always_ff @(posedge wr_data_clk) begin
    if (wr_ready) begin
      storage[wr_address] <= wr_data;
    end
  end

  assign wr_peer_in_reset = ~wr_peer_alive;

  // READ SIDE

  logic                  rd_live;
  logic [QUIET-1:0]      rd_quiet;
  logic                  rd_peer_alive;
  logic                  rd_run;
  logic                  rd_empty;
  logic                  rd_pop;
  logic [DEPTH-1:0]      rd_select;
  logic [POINTER-1:0]    rd_peer_gray;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b0)) u_rd_live (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (1'b1),
    .q     (rd_live)
  );

  sync_bits #(.WIDTH(1)) u_rd_peer_alive (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_alive),
    .q     (rd_peer_alive)
  );

  sync_bits #(.WIDTH(POINTER)) u_rd_peer_gray (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (rd_peer_gray)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_alive && rd_quiet[0]) begin
      rd_quiet <= '0;
    end else if (!rd_alive) begin
      rd_quiet <= {rd_quiet[QUIET-2:0], 1'b1};
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_alive <= rd_live & (rd_alive | rd_quiet[QUIET-1]);
  end

  assign rd_run     = rd_alive & rd_peer_alive;
  assign rd_empty   = rd_gray == rd_peer_gray;
  assign rd_valid   = rd_run & ~rd_empty;
  assign rd_pop     = rd_valid & rd_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_pop) begin
      rd_gray   <= gray_increment(rd_gray);
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end else if (!rd_run && (!rd_peer_alive || rd_quiet[HOLD-1])) begin
      rd_gray   <= '0;
      rd_select <= DEPTH'(1);
    end
  end

  // The read side keeps a one-hot copy of its pointer, so the output is an
  // AND-OR of the entries rather than a wide multiplexer tree.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (storage[i] & {WIDTH{rd_select[i]}});
    end
  end

  assign rd_peer_in_reset = ~rd_peer_alive;

endmodule
