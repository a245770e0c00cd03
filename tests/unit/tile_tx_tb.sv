// Unit testbench of the tile output stream: order, hold and the abort beat after a core reset.
module tile_tx_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_port = 1'b0;
  logic fab_rst_port = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  always #4.3475 core_clk = ~core_clk;
  always #5.0 fab_clk = ~fab_clk;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_port),
    .test_mode (1'b0),
    .rst_n_out (fab_rst_n)
  );

  // DUT
  logic        tt_valid = 1'b0;
  logic        tt_ready;
  logic [63:0] tt_data = '0;
  logic        tt_user = 1'b0;
  logic        tt_last = 1'b0;
  logic [63:0] m_tile_tdata;
  logic        m_tile_tuser;
  logic        m_tile_tlast;
  logic        m_tile_tvalid;
  logic        m_tile_tready = 1'b0;

  tile_tx dut (
    .core_clk      (core_clk),
    .data_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tt_valid      (tt_valid),
    .tt_ready      (tt_ready),
    .tt_data       (tt_data),
    .tt_user       (tt_user),
    .tt_last       (tt_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .m_tile_tdata  (m_tile_tdata),
    .m_tile_tuser  (m_tile_tuser),
    .m_tile_tlast  (m_tile_tlast),
    .m_tile_tvalid (m_tile_tvalid),
    .m_tile_tready (m_tile_tready)
  );

  localparam logic [65:0] ABORT_BEAT = {1'b1, 1'b1, 14'd0, 1'b1, 49'd0};

  // BOOKKEEPING
  int errors = 0;
  int beats_seen = 0;
  int aborts_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // A beat carries its packet number and index, so order and loss show at the sink.
  function automatic logic [65:0] make_beat(int packet, int index, int length);
    return {index == length - 1, index == 0, 16'(packet), 16'(index), 32'($urandom)};
  endfunction

  // CORE SIDE SOURCE
  logic [65:0] source_beats [$];
  int          gap_percent = 20;
  bit          source_hold = 1'b0;   // stops the source, as the blender does on a fabric reset
  int          next_packet = 1;

  task automatic queue_packet(int length);
    for (int index = 0; index < length; index++) begin
      source_beats.push_back(make_beat(next_packet, index, length));
    end
    next_packet++;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tt_valid <= 1'b0;
    end else begin
      if (tt_valid && tt_ready) begin
        void'(source_beats.pop_front());
        tt_valid <= 1'b0;
      end
      if (source_hold) begin
        tt_valid <= 1'b0;
      end else if ((!tt_valid || tt_ready) && source_beats.size() > 0
                   && pick(0, 99) >= gap_percent) begin
        tt_valid <= 1'b1;
        {tt_last, tt_user, tt_data} <= source_beats[0];
      end
    end
  end

  // FABRIC SIDE SINK
  int          ready_percent = 70;
  bit          ready_forced = 1'b0;
  bit          ready_value = 1'b0;
  logic [65:0] sink_beats [$];
  logic [65:0] held_beat;
  logic        held = 1'b0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      held <= 1'b0;
      if (m_tile_tvalid) begin
        fail("m_tile_tvalid during the fabric reset");
      end
    end else begin
      if (held && (!m_tile_tvalid
                   || {m_tile_tlast, m_tile_tuser, m_tile_tdata} !== held_beat)) begin
        fail("offered beat changed before it was taken");
      end
      held      <= m_tile_tvalid && !m_tile_tready;
      held_beat <= {m_tile_tlast, m_tile_tuser, m_tile_tdata};
      if (m_tile_tvalid && m_tile_tready) begin
        sink_beats.push_back({m_tile_tlast, m_tile_tuser, m_tile_tdata});
        beats_seen++;
      end
    end
    m_tile_tready <= ready_forced ? ready_value : (pick(0, 99) < ready_percent);
  end

  // CHECKS ON THE RECEIVED STREAM
  // Every beat must follow the previous one of its packet, a packet starts with a
  // header, and a packet is left only by its tlast or by an abort beat.
  int last_packet = 0;
  int last_index = -1;
  bit packet_open = 1'b0;

  task automatic check_stream(bit allow_gap, string what);
    while (sink_beats.size() > 0) begin
      logic [65:0] beat;
      int packet;
      int index;
      beat = sink_beats.pop_front();
      if (beat === ABORT_BEAT) begin
        if (!packet_open) begin
          fail($sformatf("%s: abort beat outside a packet", what));
        end
        aborts_seen++;
        packet_open = 1'b0;
        continue;
      end
      packet = int'(beat[63:48]);
      index  = int'(beat[47:32]);
      if (!packet_open) begin
        if (index != 0 || !beat[64]) begin
          fail($sformatf("%s: packet %0d starts at beat %0d", what, packet, index));
        end
        if (packet <= last_packet || (!allow_gap && packet != last_packet + 1)) begin
          fail($sformatf("%s: packet %0d after packet %0d", what, packet, last_packet));
        end
      end else if (packet != last_packet || index != last_index + 1) begin
        fail($sformatf("%s: beat %0d.%0d after %0d.%0d", what, packet, index, last_packet,
                       last_index));
      end
      last_packet = packet;
      last_index  = index;
      packet_open = !beat[65];
    end
  endtask

  task automatic wait_source_empty();
    int waited;
    waited = 0;
    while ((source_beats.size() > 0 || tt_valid) && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (40) @(posedge fab_clk);
  endtask

  // Reset held for 16 fabric cycles, the specification's minimum
  task automatic pulse_core_reset();
    core_rst_port = 1'b0;
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
  endtask

  // SCENARIO
  int seed = 1;
  logic [65:0] offered;
  int aborts_before;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
    fab_rst_port  = 1'b1;
    repeat (60) @(posedge fab_clk);

    // Normal traffic with back-pressure: every beat, in order
    for (int packet = 0; packet < 40; packet++) begin
      queue_packet(pick(1, 30));
    end
    wait_source_empty();
    check_stream(1'b0, "traffic");
    if (packet_open || last_packet != 40) begin
      fail($sformatf("traffic ended at packet %0d, open %0d", last_packet, packet_open));
    end

    // Core reset in mid-packet with tready held low across it
    ready_forced = 1'b1;
    ready_value  = 1'b0;
    queue_packet(50);
    repeat (pick(30, 60)) @(posedge fab_clk);
    offered = {m_tile_tlast, m_tile_tuser, m_tile_tdata};
    if (!m_tile_tvalid || offered[65]) begin
      fail("no open beat offered before the core reset");
    end
    aborts_before = aborts_seen;
    pulse_core_reset();
    source_beats.delete();
    repeat (pick(0, 5)) @(posedge core_clk);
    queue_packet(6);
    repeat (100) @(posedge fab_clk);
    if (!m_tile_tvalid || {m_tile_tlast, m_tile_tuser, m_tile_tdata} !== offered) begin
      fail("offered beat not held across the core reset");
    end
    ready_forced = 1'b0;
    wait_source_empty();
    if (sink_beats.size() < 2 || sink_beats[0] !== offered || sink_beats[1] !== ABORT_BEAT) begin
      fail("the held beat and then the abort beat did not follow the core reset");
    end
    check_stream(1'b1, "core reset in a packet");
    if (aborts_seen != aborts_before + 1 || packet_open || last_packet != next_packet - 1) begin
      fail($sformatf("after the core reset: %0d aborts, packet %0d, open %0d",
                     aborts_seen - aborts_before, last_packet, packet_open));
    end

    // Core reset with the packet's last beat offered: no abort
    ready_forced = 1'b1;
    ready_value  = 1'b0;
    queue_packet(1);
    repeat (60) @(posedge fab_clk);
    aborts_before = aborts_seen;
    pulse_core_reset();
    queue_packet(3);
    repeat (60) @(posedge fab_clk);
    ready_forced = 1'b0;
    wait_source_empty();
    check_stream(1'b1, "core reset on a last beat");
    if (aborts_seen != aborts_before || packet_open) begin
      fail("abort beat after a closed packet");
    end

    // Core reset between packets, with free flow: no abort
    aborts_before = aborts_seen;
    pulse_core_reset();
    queue_packet(4);
    wait_source_empty();
    check_stream(1'b1, "core reset between packets");
    if (aborts_seen != aborts_before || packet_open) begin
      fail("abort beat after an idle core reset");
    end

    // Core reset in mid-packet with free flow: abort, then the new packets
    gap_percent = 0;
    ready_percent = 50;
    queue_packet(200);
    repeat (pick(20, 80)) @(posedge fab_clk);
    aborts_before = aborts_seen;
    pulse_core_reset();
    source_beats.delete();
    queue_packet(5);
    queue_packet(5);
    wait_source_empty();
    check_stream(1'b1, "core reset in free flow");
    if (aborts_seen != aborts_before + 1 || packet_open) begin
      fail("no abort beat after a core reset in free flow");
    end

    // Fabric reset in mid-packet: the open packet is gone, no abort, new packets whole
    gap_percent = 20;
    ready_percent = 70;
    queue_packet(200);
    repeat (pick(20, 80)) @(posedge fab_clk);
    aborts_before = aborts_seen;
    source_hold = 1'b1;
    fab_rst_port = 1'b0;
    repeat (16) @(posedge fab_clk);
    fab_rst_port = 1'b1;
    sink_beats.delete();
    packet_open = 1'b0;
    source_beats.delete();
    repeat (80) @(posedge core_clk);
    source_hold = 1'b0;
    queue_packet(7);
    queue_packet(9);
    wait_source_empty();
    check_stream(1'b1, "fabric reset");
    if (aborts_seen != aborts_before || packet_open || last_packet != next_packet - 1) begin
      fail("stream after the fabric reset is not whole");
    end

    $display("beats %0d, aborts %0d", beats_seen, aborts_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tile_tx_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $error("tile_tx_tb: watchdog");
    $finish;
  end

endmodule
