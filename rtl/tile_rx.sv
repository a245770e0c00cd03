// Fabric-side tile input port and its crossing to the core clock.
module tile_rx (
  input  logic        fab_clk,
  input  logic        fab_gated_clk,    // fab_clk through the domain's root gate
  input  logic        fab_rst_n,
  input  logic        ready_rst_n,      // core or fabric reset, released on fab_clk
  input  logic [63:0] s_tile_tdata,
  input  logic        s_tile_tuser,
  input  logic        s_tile_tlast,
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic        accept,
  input  logic [15:0] frame,            // number of the frame being blended
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        tr_valid,
  input  logic        tr_ready,
  output logic [63:0] tr_data,
  output logic        tr_user,
  output logic        tr_last,
  output logic        fab_in_reset,
  output logic        gate_enable       // root gate enable for fab_gated_clk
);

  // ACCEPT FROM THE CORE
  // The sequencer decodes accept from its state, so it is registered here to give
  // the synchroniser a glitch-free source.
  // The port closes behind every end packet (below). One of another frame does
  // not end the blend, so when the blender takes it, accept drops for four core
  // cycles, which the fabric side sees for at least two of its own, to open the
  // port again.
  logic       accept_core;
  logic       foreign_end;
  logic [1:0] reopen_count;

  assign foreign_end = tr_valid && tr_ready && tr_user && tr_last && tr_data[48]
                       && (tr_data[47:32] != frame);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_core  <= 1'b0;
      reopen_count <= 2'd0;
    end else begin
      accept_core <= accept && !foreign_end && (reopen_count == 2'd0);
      if (foreign_end) begin
        reopen_count <= 2'd3;
      end else if (reopen_count != 2'd0) begin
        reopen_count <= reopen_count - 2'd1;
      end
    end
  end

  logic accept_fab;

  sync_bits #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_accept_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (accept_core),
    .q     (accept_fab)
  );

  // PORT REGISTERS
  // The beat register has no reset and sits outside the root gate, under a
  // gate enabled by the handshake through ready_copy, a copy of the ready with
  // no reset, as in the frame input. in_valid guards its contents.
  logic        ready_copy;
  logic        ready_next;
  logic        accepted;
  logic        in_valid;
  logic [65:0] in_beat;   // {tlast, tuser, tdata}

  assign accepted = s_tile_tvalid && s_tile_tready;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (s_tile_tvalid && ready_copy) begin
      in_beat <= {s_tile_tlast, s_tile_tuser, s_tile_tdata};
    end
  end

  // DISCARD UNTIL HEADER
  logic core_in_reset;
  logic discard;
  logic push;

  assign push = in_valid && !core_in_reset && (!discard || in_beat[64]);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      discard <= 1'b1;
    end else if (core_in_reset) begin
      discard <= 1'b1;
    end else if (push) begin
      discard <= 1'b0;
    end
  end

  // ROOT GATE ENABLE
  // A FIFO word loads only in the cycle after a beat is accepted, which is known
  // a cycle ahead.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= accepted;
    end
  end

  a_gate_open: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
    !in_valid || gate_enable);

  // END PACKET
  // The beat that carries an end packet is the last one taken until accept
  // falls, so tiles sent behind it wait for the next frame's blend. Ready drops
  // in the cycle that takes it, from the port's own bits, and closed keeps it
  // low.
  logic end_taken;
  logic closed;

  assign end_taken = accepted && s_tile_tuser && s_tile_tlast && s_tile_tdata[48];

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= accept_fab && (closed || end_taken);
    end
  end

  // TREADY
  // Beats go from the port register straight into the FIFO, so ready for the
  // next cycle keeps a free entry for the registered beat, the beat accepted now
  // and the beat that ready may let in. At the fabric clock's rate the write side
  // sees an entry free again at most five cycles after its push (two stages each
  // way and a read in between), so eight entries leave three free for them and
  // the stream runs at full rate while the core side reads.
  // A core reset lowers ready at once, because the port must not take a beat
  // while the logic behind the FIFO is in reset.
  logic [3:0] fifo_free;
  logic       fifo_wr_ready;

  assign ready_next = accept_fab && !core_in_reset && !closed && !end_taken
                      && (fifo_free > {3'd0, push} + {3'd0, s_tile_tready});

  always_ff @(posedge fab_clk) begin
    ready_copy <= ready_rst_n && ready_next;
  end

  always_ff @(posedge fab_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      s_tile_tready <= 1'b0;
    end else begin
      s_tile_tready <= ready_next;
    end
  end

  a_beat_fits: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
    !push || fifo_wr_ready);

  // CLOCK CROSSING
  logic [65:0] fifo_rd_data;

  async_fifo #(
    .WIDTH      (66),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk           (fab_clk),
    .wr_data_clk      (fab_gated_clk),
    .wr_rst_n         (fab_rst_n),
    .wr_valid         (push),
    .wr_ready         (fifo_wr_ready),
    .wr_data          (in_beat),
    .wr_peer_in_reset (core_in_reset),
    .wr_free          (fifo_free),
    .rd_clk           (core_clk),
    .rd_rst_n         (core_rst_n),
    .rd_valid         (tr_valid),
    .rd_ready         (tr_ready),
    .rd_data          (fifo_rd_data),
    .rd_peer_in_reset (fab_in_reset)
  );

  assign tr_last = fifo_rd_data[65];
  assign tr_user = fifo_rd_data[64];
  assign tr_data = fifo_rd_data[63:0];

endmodule
