// Frame stream input port on the pixel clock and its FIFO to the core clock.
module frame_rx (
  input  logic        pix_clk,
  input  logic        pix_gated_clk,    // pix_clk through the domain's root gate
  input  logic        pix_rst_n,
  input  logic        ready_rst_n,      // core or pixel reset, released on pix_clk
  input  logic [63:0] s_frame_tdata,
  input  logic [1:0]  s_frame_tuser,
  input  logic        s_frame_tlast,
  input  logic        s_frame_tvalid,
  output logic        s_frame_tready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [63:0] fr_data,
  output logic [1:0]  fr_user,
  output logic        fr_last,
  output logic        pix_in_reset,
  output logic        gate_enable       // root gate enable for pix_gated_clk
);

  localparam int BEAT = 67;

  // PORT REGISTERS
  // The beat register loads on an offered beat while ready is high, under a
  // gate enabled straight from the handshake, and sits outside the root gate so
  // that the first beat after idle or after a reset is taken. The gate reads
  // ready_copy, which has no reset, because synthesis gates no enable that
  // reads a register with an asynchronous reset. The copy falls on the first
  // edge of a reset, so the gate stays open for a ready that the reset drops
  // near an edge, and the beat is whole whichever way the valid flop settles.

  logic            ready_q;
  logic            ready_copy;
  logic            ready_next;
  logic            accepted;
  logic            port_valid;
  logic [BEAT-1:0] port_beat;

  assign accepted = s_frame_tvalid & ready_q;

  always_ff @(posedge pix_clk) begin
    port_valid <= accepted;
  end

  always_ff @(posedge pix_clk) begin
    if (s_frame_tvalid && ready_copy) begin
      port_beat <= {s_frame_tlast, s_frame_tuser, s_frame_tdata};
    end
  end

  assign s_frame_tready = ready_q;

  // LINK STATE
  // The skid buffer clears a few cycles into a pixel reset, or once a core reset
  // is seen, and then discards beats up to the next one with tuser[0] set.

  logic pix_running;
  logic peer_in_reset;
  logic flush;
  logic hunting;
  logic keep;
  logic incoming;

  logic pix_alive;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_alive <= 1'b0;
    end else begin
      pix_alive <= 1'b1;
    end
  end

  sync_bits #(.WIDTH(1)) u_pix_running (
    .clk   (pix_clk),
    .rst_n (1'b1),
    .d     (pix_alive),
    .q     (pix_running)
  );

  assign flush    = ~pix_running | peer_in_reset;
  assign keep     = ~hunting | port_beat[64];
  assign incoming = port_valid & keep & ~flush;

  always_ff @(posedge pix_clk) begin
    if (flush) begin
      hunting <= 1'b1;
    end else if (port_valid && port_beat[64]) begin
      hunting <= 1'b0;
    end
  end

  // SKID BUFFER

  localparam int SKID = 2;

  logic [2:0]      held;
  logic [2:0]      held_next;
  logic [BEAT-1:0] slot [SKID];
  logic            push_valid;
  logic [BEAT-1:0] push_beat;
  logic            push_ready;
  logic            pushed;
  logic            popped;
  logic            stored;
  logic [2:0]      store_index;

  assign push_valid  = (held != 3'd0) | incoming;
  assign push_beat   = (held != 3'd0) ? slot[0] : port_beat;
  assign pushed      = push_valid & push_ready;
  assign popped      = pushed & (held != 3'd0);
  assign stored      = incoming & ~(pushed & (held == 3'd0));
  assign store_index = held - {2'b0, popped};

  always_comb begin
    held_next = held;
    if (flush) begin
      held_next = 3'd0;
    end else begin
      held_next = held + {2'b0, stored} - {2'b0, popped};
    end
  end

  always_ff @(posedge pix_gated_clk) begin
    held <= held_next;
  end

  always_ff @(posedge pix_gated_clk) begin
    for (int i = 0; i < SKID; i++) begin
      if (stored && store_index == 3'(i)) begin
        slot[i] <= port_beat;
      end else if (popped && i < SKID - 1) begin
        slot[i] <= slot[(i + 1) % SKID];
      end
    end
  end

  // A beat left in the skid stays there while the stream runs without gaps, so
  // the port opens only once the FIFO takes beats, and the FIFO itself absorbs
  // pauses of the core side.
  logic link_up;

  always_ff @(posedge pix_clk) begin
    if (flush) begin
      link_up <= 1'b0;
    end else if (push_ready && !link_up) begin
      link_up <= 1'b1;
    end
  end

  // Ready for the next cycle only while the skid can take the beat that may be
  // captured now and one more after it.
  // A core reset lowers ready at once, because the port must not take a beat
  // while the logic behind the FIFO is in reset.
  assign ready_next  = ~flush & (link_up | push_ready) & ((held_next + {2'b0, accepted}) < 3'(SKID));

  always_ff @(posedge pix_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge pix_clk) begin
    ready_copy <= ready_rst_n & ready_next;
  end

  // ROOT GATE ENABLE
  // The skid and the FIFO words load only in a cycle that holds a captured beat
  // or a held one, and both are known a cycle ahead: the handshake now and the
  // next skid count. The flush keeps the gate open while either side is in
  // reset, so the skid count clears.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= accepted | (held_next != 3'd0) | flush;
    end
  end

  a_gate_open: assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    !(port_valid || held != 3'd0) || gate_enable);

  // The stream is never stalled once the link is up
  a_never_stalled: assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    !(link_up && !flush) || ready_next);

  // FIFO TO THE CORE CLOCK
  // At the full pixel rate, eight entries and the two skid slots ride out six
  // core cycles without a read. The pyramid builder's longest pause is five, when
  // a frame or packet starts right after a finished window.

  logic [BEAT-1:0] core_beat;

  async_fifo #(.WIDTH(BEAT), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk           (pix_clk),
    .wr_data_clk      (pix_gated_clk),
    .wr_rst_n         (pix_rst_n),
    .wr_valid         (push_valid),
    .wr_ready         (push_ready),
    .wr_data          (push_beat),
    .wr_peer_in_reset (peer_in_reset),
    .wr_free          (),
    .rd_clk           (core_clk),
    .rd_rst_n         (core_rst_n),
    .rd_valid         (fr_valid),
    .rd_ready         (fr_ready),
    .rd_data          (core_beat),
    .rd_peer_in_reset (pix_in_reset)
  );

  assign fr_data = core_beat[63:0];
  assign fr_user = core_beat[65:64];
  assign fr_last = core_beat[66];

endmodule
