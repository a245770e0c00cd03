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
  logic accept_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_core <= 1'b0;
    end else begin
      accept_core <= accept;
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

  // SKID BUFFER
  // Two entries cover the beat that arrives in the cycle after tready falls, because
  // tready is a flop and the port data are registered before they are seen here.
  logic [65:0] hold [2];
  logic [1:0]  hold_count;
  logic [1:0]  hold_count_next;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [65:0] fifo_wr_data;
  logic        bypass;
  logic        pop;
  logic        enqueue;

  assign fifo_wr_valid   = (hold_count != 2'd0) || push;
  assign fifo_wr_data    = (hold_count != 2'd0) ? hold[0] : in_beat;
  assign bypass          = (hold_count == 2'd0) && push && fifo_wr_ready;
  assign pop             = (hold_count != 2'd0) && fifo_wr_ready;
  assign enqueue         = push && !bypass;
  assign hold_count_next = hold_count + {1'b0, enqueue} - {1'b0, pop};

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      hold_count <= 2'd0;
    end else if (core_in_reset) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count_next;
    end
  end

  // The entries are read only below hold_count, so they need no reset.
  always_ff @(posedge fab_gated_clk) begin
    if (!core_in_reset) begin
      if (pop) begin
        hold[0] <= hold[1];
      end
      if (enqueue && (hold_count - {1'b0, pop} == 2'd0)) begin
        hold[0] <= in_beat;
      end else if (enqueue) begin
        hold[1] <= in_beat;
      end
    end
  end

  // ROOT GATE ENABLE
  // The skid entries and the FIFO words load only in a cycle that holds a
  // registered beat or a held one, and both are known a cycle ahead.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= accepted || (hold_count_next != 2'd0);
    end
  end

  a_gate_open: assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
    !(in_valid || hold_count != 2'd0) || gate_enable);

  // TREADY
  // A beat may already be on its way when tready is lowered, so room for it is kept.
  // A core reset lowers ready at once, because the port must not take a beat
  // while the logic behind the FIFO is in reset.
  assign ready_next  = accept_fab && !core_in_reset
                       && ({1'b0, hold_count_next} + {2'b00, s_tile_tready} < 3'd2);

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

  // CLOCK CROSSING
  logic [65:0] fifo_rd_data;

  async_fifo #(
    .WIDTH      (66),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk           (fab_clk),
    .wr_data_clk      (fab_gated_clk),
    .wr_rst_n         (fab_rst_n),
    .wr_valid         (fifo_wr_valid),
    .wr_ready         (fifo_wr_ready),
    .wr_data          (fifo_wr_data),
    .wr_peer_in_reset (core_in_reset),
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
