// Unit testbench of the input port readies at the top level against the core reset and each port's own reset.
module reset_ready_tb;

  // CLOCKS
  // The core period is rounded to whole picoseconds so that edge times add up exactly.
  localparam realtime CORE_PERIOD  = 8.696ns;
  localparam realtime PIX_PERIOD   = 12.5ns;
  localparam realtime FAB_PERIOD   = 10ns;
  localparam realtime RESET_LENGTH = 200ns;   // 16 cycles of the slowest clock

  logic core_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic fab_clk  = 1'b0;

  initial begin
    #1.301ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.707ns;
    forever #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  end

  initial begin
    #2.903ns;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        pix_rst_n  = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic [63:0] s_frame_tdata  = '0;
  logic [1:0]  s_frame_tuser  = '0;
  logic        s_frame_tlast  = 1'b0;
  logic        s_frame_tvalid = 1'b0;
  logic        s_frame_tready;
  logic [63:0] s_tile_tdata  = '0;
  logic        s_tile_tuser  = 1'b0;
  logic        s_tile_tlast  = 1'b0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic [63:0] m_tile_tdata;
  logic        m_tile_tuser;
  logic        m_tile_tlast;
  logic        m_tile_tvalid;
  logic [31:0] m_result_tdata;
  logic        m_result_tlast;
  logic        m_result_tvalid;
  logic [7:0]  scan_out;

  efov dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .s_frame_tdata   (s_frame_tdata),
    .s_frame_tuser   (s_frame_tuser),
    .s_frame_tlast   (s_frame_tlast),
    .s_frame_tvalid  (s_frame_tvalid),
    .s_frame_tready  (s_frame_tready),
    .s_tile_tdata    (s_tile_tdata),
    .s_tile_tuser    (s_tile_tuser),
    .s_tile_tlast    (s_tile_tlast),
    .s_tile_tvalid   (s_tile_tvalid),
    .s_tile_tready   (s_tile_tready),
    .m_tile_tdata    (m_tile_tdata),
    .m_tile_tuser    (m_tile_tuser),
    .m_tile_tlast    (m_tile_tlast),
    .m_tile_tvalid   (m_tile_tvalid),
    .m_tile_tready   (1'b1),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  int    errors = 0;
  string round = "start";

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t in round '%s': %s", $realtime, round, message);
  endtask

  // RELEASE MODEL
  // Two stages on each clock, as the specification gives for every reset. A ready
  // may load a 1 only on an edge of its own clock at which every stage below was
  // already released: its own reset on its clock, the core reset on the port's clock
  // and the core reset on the core clock, which is the core end of the FIFO.
  logic [1:0] core_stages     = 2'b00;
  logic [1:0] pix_stages      = 2'b00;
  logic [1:0] core_pix_stages = 2'b00;
  logic [1:0] fab_stages      = 2'b00;
  logic [1:0] core_fab_stages = 2'b00;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_stages <= 2'b00;
    else             core_stages <= {core_stages[0], 1'b1};
  end

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) pix_stages <= 2'b00;
    else            pix_stages <= {pix_stages[0], 1'b1};
  end

  always @(posedge pix_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_pix_stages <= 2'b00;
    else             core_pix_stages <= {core_pix_stages[0], 1'b1};
  end

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) fab_stages <= 2'b00;
    else            fab_stages <= {fab_stages[0], 1'b1};
  end

  always @(posedge fab_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_fab_stages <= 2'b00;
    else             core_fab_stages <= {core_fab_stages[0], 1'b1};
  end

  // The model must release on the same edges as the design's own synchronisers.
  realtime pix_release_dut  = 0;
  realtime fab_release_dut  = 0;
  realtime core_release_dut = 0;

  always @(posedge dut.u_rst_pix.rst_n_out)  pix_release_dut  = $realtime;
  always @(posedge dut.u_rst_fab.rst_n_out)  fab_release_dut  = $realtime;
  always @(posedge dut.u_rst_core.rst_n_out) core_release_dut = $realtime;

  // FRAME READY CHECKS
  logic    frame_allowed = 1'b0;   // every stage released before the last pixel edge
  realtime frame_rise = -1.0;
  realtime reset_assert_pix = -1.0;
  int      frame_edges_high = 0;

  always @(posedge pix_clk) begin
    frame_allowed <= pix_rst_n && core_rst_n && pix_stages[1] && core_pix_stages[1] && core_stages[1];
  end

  always @(negedge pix_rst_n or negedge core_rst_n) begin
    reset_assert_pix = $realtime;
    #1ps;
    if (s_frame_tready) begin
      fail("s_frame_tready still high 1 ps after a reset was asserted");
    end
  end

  always @(posedge s_frame_tready) begin
    frame_rise = $realtime;
    if ((!pix_rst_n || !core_rst_n) && reset_assert_pix < $realtime) begin
      fail("s_frame_tready rose while a reset was asserted");
    end
  end

  always @(negedge s_frame_tready) begin
    if (frame_rise == $realtime) begin
      fail("s_frame_tready pulsed for no time");
    end
  end

  always @(negedge pix_clk) begin
    if (s_frame_tready && (!pix_rst_n || !core_rst_n)) begin
      fail("s_frame_tready high during a reset");
    end
    if (s_frame_tready && !frame_allowed) begin
      fail("s_frame_tready loaded high before both resets were released through their synchronisers");
    end
    if (s_frame_tready) begin
      frame_edges_high++;
    end
  end

  // TILE READY CHECKS
  logic    tile_allowed = 1'b0;
  realtime tile_rise = -1.0;
  realtime reset_assert_fab = -1.0;
  int      tile_edges_high = 0;

  always @(posedge fab_clk) begin
    tile_allowed <= fab_rst_n && core_rst_n && fab_stages[1] && core_fab_stages[1] && core_stages[1];
  end

  always @(negedge fab_rst_n or negedge core_rst_n) begin
    reset_assert_fab = $realtime;
    #1ps;
    if (s_tile_tready) begin
      fail("s_tile_tready still high 1 ps after a reset was asserted");
    end
  end

  always @(posedge s_tile_tready) begin
    tile_rise = $realtime;
    if ((!fab_rst_n || !core_rst_n) && reset_assert_fab < $realtime) begin
      fail("s_tile_tready rose while a reset was asserted");
    end
  end

  always @(negedge s_tile_tready) begin
    if (tile_rise == $realtime) begin
      fail("s_tile_tready pulsed for no time");
    end
  end

  always @(negedge fab_clk) begin
    if (s_tile_tready && (!fab_rst_n || !core_rst_n)) begin
      fail("s_tile_tready high during a reset");
    end
    if (s_tile_tready && !tile_allowed) begin
      fail("s_tile_tready loaded high before both resets were released through their synchronisers");
    end
    if (s_tile_tready) begin
      tile_edges_high++;
    end
  end

  // STREAM SOURCES
  // Beats change on the falling edge and are counted as taken by a block on the
  // rising edge, because a process that waits on a rising edge and then drives the
  // next beat can race the port register in the sign-off simulator.
  int frame_beats_taken = 0;
  int tile_beats_taken  = 0;

  always @(posedge pix_clk) begin
    if (s_frame_tvalid && s_frame_tready) begin
      frame_beats_taken++;
    end
  end

  always @(posedge fab_clk) begin
    if (s_tile_tvalid && s_tile_tready) begin
      tile_beats_taken++;
    end
  end

  // One window of 64 lines of 16 words at crop (0, 0), with no pixel of value 0
  task automatic send_frame();
    int taken;
    @(negedge pix_clk);
    for (int line = 0; line < 64; line++) begin
      for (int word = 0; word < 16; word++) begin
        s_frame_tdata  = {$urandom, $urandom} | 64'h0101_0101_0101_0101;
        s_frame_tuser  = (line == 0 && word == 0) ? 2'b01 : 2'b00;
        s_frame_tlast  = (word == 15);
        s_frame_tvalid = 1'b1;
        taken = frame_beats_taken;
        do @(negedge pix_clk); while (frame_beats_taken == taken);
      end
    end
    s_frame_tvalid = 1'b0;
    s_frame_tlast  = 1'b0;
  endtask

  // An end packet for the given frame number
  task automatic send_end(input logic [15:0] frame_number);
    int taken;
    @(negedge fab_clk);
    s_tile_tdata  = {15'd0, 1'b1, frame_number, 32'd0};
    s_tile_tuser  = 1'b1;
    s_tile_tlast  = 1'b1;
    s_tile_tvalid = 1'b1;
    taken = tile_beats_taken;
    do @(negedge fab_clk); while (tile_beats_taken == taken);
    s_tile_tvalid = 1'b0;
    s_tile_tuser  = 1'b0;
    s_tile_tlast  = 1'b0;
  endtask

  int end_packets_back = 0;

  always @(posedge fab_clk) begin
    if (m_tile_tvalid && m_tile_tuser && m_tile_tlast && m_tile_tdata[48]) begin
      end_packets_back++;
    end
  end

  // RECOVERY CHECKS
  // s_frame_tready must be high from the thirteenth pixel edge after both domains
  // are released, as in the top-level testbench, and stay high.
  localparam int FRAME_RISE_EDGES = 13;

  int frame_rise_worst = 0;

  task automatic expect_frame_ready();
    int edges = 0;
    wait (pix_rst_n && core_rst_n);
    @(posedge pix_clk);
    while (!(pix_stages[1] && core_pix_stages[1] && core_stages[1])) begin
      @(posedge pix_clk);
    end
    while (!s_frame_tready && edges < 64) begin
      @(posedge pix_clk);
      edges++;
    end
    if (edges > frame_rise_worst) frame_rise_worst = edges;
    if (!s_frame_tready) begin
      fail("s_frame_tready never rose after the resets");
    end else if (edges > FRAME_RISE_EDGES) begin
      fail($sformatf("s_frame_tready rose %0d pixel edges after release", edges));
    end
    repeat (20) begin
      @(negedge pix_clk);
      if (!s_frame_tready) begin
        fail("s_frame_tready fell again without a reset");
      end
    end
  endtask

  // s_tile_tready rises only while a frame is blended, so the first frame after the
  // core reset is sent, its result taken, and ready must rise within 16 fabric cycles
  // of the first result word, as in the top-level testbench.
  localparam int TILE_RISE_EDGES = 16;

  int tile_rise_worst = 0;

  task automatic start_blend();
    int edges = 0;
    expect_frame_ready();
    wait (fab_rst_n && fab_stages[1]);
    send_frame();
    for (int cycle = 0; cycle < 20000 && !m_result_tvalid; cycle++) begin
      @(posedge fab_clk);
    end
    if (!m_result_tvalid) begin
      fail("no result packet after the frame");
      return;
    end
    @(posedge fab_clk);
    while (!s_tile_tready && edges < 4 * TILE_RISE_EDGES) begin
      @(posedge fab_clk);
      edges++;
    end
    if (edges > tile_rise_worst) tile_rise_worst = edges;
    if (!s_tile_tready) begin
      fail("s_tile_tready never rose for the blend");
    end else if (edges > TILE_RISE_EDGES) begin
      fail($sformatf("s_tile_tready rose %0d fabric edges after the result", edges));
    end
  endtask

  task automatic finish_blend();
    int returned = end_packets_back;
    send_end(16'd1);
    for (int cycle = 0; cycle < 2000 && end_packets_back == returned; cycle++) begin
      @(posedge fab_clk);
    end
    if (end_packets_back == returned) begin
      fail("end packet not returned");
    end
  endtask

  // RESET PULSES
  // A reset asserted at a clock edge, or a picosecond either side, is placed by
  // waiting for the edge before it and then for the rest of a period.
  task automatic at_edge(input bit on_pix, input bit on_fab, input realtime offset);
    realtime period;
    period = on_pix ? PIX_PERIOD : on_fab ? FAB_PERIOD : CORE_PERIOD;
    if (offset < 0) begin
      #(period + offset);
    end else begin
      if (on_pix) @(posedge pix_clk);
      else if (on_fab) @(posedge fab_clk);
      else @(posedge core_clk);
      if (offset > 0) #(offset);
    end
  endtask

  task automatic set_port_reset(input bit tile, input logic value);
    if (tile) fab_rst_n = value;
    else      pix_rst_n = value;
  endtask

  task automatic check_release(input realtime expected, input realtime seen);
    if (seen < expected - 0.5ps || seen > expected + 0.5ps) begin
      fail($sformatf("model release at %0t, design's at %0t", expected, seen));
    end
  endtask

  // Core reset asserted around the edge at which the port's own reset is released
  // by its synchroniser: offset from that edge.
  task automatic core_at_port_release(input bit tile, input realtime offset);
    realtime release_edge;
    if (tile) @(negedge fab_clk);
    else      @(negedge pix_clk);
    #1ns;
    set_port_reset(tile, 1'b0);
    #(RESET_LENGTH);
    set_port_reset(tile, 1'b1);
    if (tile) @(posedge fab_clk);
    else      @(posedge pix_clk);
    release_edge = $realtime + (tile ? FAB_PERIOD : PIX_PERIOD);
    if (offset <= -(tile ? FAB_PERIOD : PIX_PERIOD)) begin
      // core reset asserted before the first stage releases
      #((tile ? FAB_PERIOD : PIX_PERIOD) + offset);
    end else if (offset < 0) begin
      at_edge(!tile, tile, offset);
    end else begin
      if (tile) @(posedge fab_clk);
      else      @(posedge pix_clk);
      if (offset > 0) #(offset);
    end
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    check_release(release_edge, tile ? fab_release_dut : pix_release_dut);
  endtask

  // Port reset asserted around the edge at which the core reset is released by its
  // synchroniser on the port's clock (on_core = 0) or on the core clock (on_core = 1).
  task automatic port_at_core_release(input bit tile, input bit on_core, input realtime offset);
    realtime release_edge;
    if (tile) @(negedge fab_clk);
    else      @(negedge pix_clk);
    #1ns;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    if (on_core) @(posedge core_clk);
    else if (tile) @(posedge fab_clk);
    else @(posedge pix_clk);
    release_edge = $realtime + (on_core ? CORE_PERIOD : tile ? FAB_PERIOD : PIX_PERIOD);
    at_edge(!on_core && !tile, !on_core && tile, offset);
    set_port_reset(tile, 1'b0);
    #(RESET_LENGTH);
    set_port_reset(tile, 1'b1);
    if (on_core) check_release(release_edge, core_release_dut);
  endtask

  // Core reset asserted while the port's ready is high, offset from a port edge
  task automatic core_while_ready(input bit tile, input realtime offset);
    if (tile) @(posedge fab_clk);
    else      @(posedge pix_clk);
    at_edge(!tile, tile, offset);
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  // MAIN SEQUENCE
  realtime edge_offsets [3]  = '{-1ps, 0ps, 1ps};
  realtime blend_offsets [6] = '{-1ps, 0ps, 1ps, 2.2ns, 4.7ns, 7.3ns};
  int      rounds = 0;

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // All three resets from the start
    #(RESET_LENGTH + 13ns);
    pix_rst_n  = 1'b1;
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    expect_frame_ready();

    // FRAME PORT
    foreach (edge_offsets[i]) begin
      round = $sformatf("frame, core reset at pixel release %0.3f ns", (edge_offsets[i]) / 1ns);
      core_at_port_release(1'b0, edge_offsets[i]);
      expect_frame_ready();
      rounds++;
    end

    // Sweep from a pixel cycle before the release edge to 16 after it, so that
    // the later points meet s_frame_tready high.
    for (int step = -4; step <= 64; step++) begin
      round = $sformatf("frame, core reset at pixel release %0.3f ns", (step * PIX_PERIOD / 4 + 1.3ns) / 1ns);
      core_at_port_release(1'b0, step * PIX_PERIOD / 4 + 1.3ns);
      expect_frame_ready();
      rounds++;
    end

    foreach (edge_offsets[i]) begin
      round = $sformatf("frame, pixel reset at core release on pix_clk %0.3f ns", (edge_offsets[i]) / 1ns);
      port_at_core_release(1'b0, 1'b0, edge_offsets[i]);
      expect_frame_ready();
      rounds++;
      round = $sformatf("frame, pixel reset at core release on core_clk %0.3f ns", (edge_offsets[i]) / 1ns);
      port_at_core_release(1'b0, 1'b1, edge_offsets[i]);
      expect_frame_ready();
      rounds++;
    end

    foreach (edge_offsets[i]) begin
      round = $sformatf("frame, core reset with ready high %0.3f ns", (edge_offsets[i]) / 1ns);
      core_while_ready(1'b0, edge_offsets[i]);
      expect_frame_ready();
      rounds++;
    end

    // TILE PORT
    // Each round begins and ends in a blend, so ready is high when it starts.
    round = "tile, first blend";
    start_blend();
    foreach (edge_offsets[i]) begin
      round = $sformatf("tile, core reset at fabric release %0.3f ns", (edge_offsets[i]) / 1ns);
      core_at_port_release(1'b1, edge_offsets[i]);
      start_blend();
      rounds++;
    end

    for (int step = -2; step <= 8; step++) begin
      round = $sformatf("tile, core reset at fabric release %0.3f ns", (step * FAB_PERIOD / 2 + 0.7ns) / 1ns);
      core_at_port_release(1'b1, step * FAB_PERIOD / 2 + 0.7ns);
      start_blend();
      rounds++;
    end

    foreach (edge_offsets[i]) begin
      round = $sformatf("tile, fabric reset at core release on fab_clk %0.3f ns", (edge_offsets[i]) / 1ns);
      port_at_core_release(1'b1, 1'b0, edge_offsets[i]);
      start_blend();
      rounds++;
      round = $sformatf("tile, fabric reset at core release on core_clk %0.3f ns", (edge_offsets[i]) / 1ns);
      port_at_core_release(1'b1, 1'b1, edge_offsets[i]);
      start_blend();
      rounds++;
    end

    foreach (blend_offsets[i]) begin
      round = $sformatf("tile, core reset with ready high %0.3f ns", (blend_offsets[i]) / 1ns);
      if (!s_tile_tready) begin
        fail("ready low before the round");
      end
      core_while_ready(1'b1, blend_offsets[i]);
      start_blend();
      rounds++;
    end
    round = "tile, last blend";
    finish_blend();

    $display("rounds %0d, s_frame_tready high at %0d pixel edges, s_tile_tready at %0d fabric edges",
             rounds, frame_edges_high, tile_edges_high);
    $display("FIGURE frame_ready_rise_edges %0d", frame_rise_worst);
    $display("FIGURE tile_ready_rise_edges %0d", tile_rise_worst);
    if (tile_edges_high < 10 || frame_edges_high < 1000) begin
      fail("too few edges with ready high to test");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("reset_ready_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL");
    $error("reset_ready_tb: watchdog");
    $finish;
  end

endmodule
