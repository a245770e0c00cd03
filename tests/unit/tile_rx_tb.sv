// Unit testbench of the tile input port: FIFO room, accept, resets and discard.
module tile_rx_tb;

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

  logic ready_rst_n;

  reset_sync u_ready_reset (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_port & fab_rst_port),
    .test_mode (1'b0),
    .rst_n_out (ready_rst_n)
  );

  // DUT
  logic [63:0] s_tile_tdata = '0;
  logic        s_tile_tuser = 1'b0;
  logic        s_tile_tlast = 1'b0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        accept = 1'b0;
  logic [15:0] frame = 16'd7;
  logic        tr_valid;
  logic        tr_ready = 1'b0;
  logic [63:0] tr_data;
  logic        tr_user;
  logic        tr_last;
  logic        fab_in_reset;
  logic        gate_enable;
  logic        fab_gated_clk;

  // The skid and FIFO words run on a gated clock, as at the top.
  clock_gate u_gate (
    .clk     (fab_clk),
    .enable  (gate_enable),
    .scan_en (1'b0),
    .gclk    (fab_gated_clk)
  );

  tile_rx dut (
    .fab_clk       (fab_clk),
    .fab_gated_clk (fab_gated_clk),
    .fab_rst_n      (fab_rst_n),
    .ready_rst_n    (ready_rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tuser  (s_tile_tuser),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tready (s_tile_tready),
    .accept        (accept),
    .frame         (frame),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tr_valid      (tr_valid),
    .tr_ready      (tr_ready),
    .tr_data       (tr_data),
    .tr_user       (tr_user),
    .tr_last       (tr_last),
    .fab_in_reset  (fab_in_reset),
    .gate_enable   (gate_enable)
  );

  // BOOKKEEPING
  int errors = 0;
  int beats_in = 0;
  int beats_out = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // FABRIC SIDE SOURCE
  // Beats are {tlast, tuser, packet, index, random}. The source keeps to the stream
  // rules: a beat offered stays until it is taken.
  logic [65:0] source_beats [$];
  int          gap_percent = 20;
  int          next_packet = 1;

  task automatic queue_packet(int length, bit with_header);
    for (int index = 0; index < length; index++) begin
      source_beats.push_back({index == length - 1, with_header && index == 0, 16'(next_packet),
                              16'(index), $urandom});
    end
    next_packet++;
  endtask

  // An end packet is a header alone with the end bit and tlast.
  task automatic queue_end(logic [15:0] frame_number);
    source_beats.push_back({1'b1, 1'b1, 14'd0, 1'b0, 1'b1, frame_number, 16'(next_packet), 16'd0});
    next_packet++;
  endtask

  // Beats the sink must see, in order. After a reset the list restarts at the next header.
  logic [65:0] expect_beats [$];
  bit          skip_to_header = 1'b1;

  // With watch_end set, beats_at_end counts the beats taken up to the last end packet.
  bit watch_end = 1'b0;
  int ends_taken = 0;
  int beats_at_end = 0;

  always @(posedge fab_clk) begin
    if (s_tile_tvalid && s_tile_tready) begin
      void'(source_beats.pop_front());
      beats_in++;
      if (watch_end && s_tile_tuser && s_tile_tlast && s_tile_tdata[48]) begin
        ends_taken++;
        beats_at_end = beats_in;
      end
      if (!skip_to_header || s_tile_tuser) begin
        skip_to_header = 1'b0;
        expect_beats.push_back({s_tile_tlast, s_tile_tuser, s_tile_tdata});
      end
      s_tile_tvalid <= 1'b0;
    end
    if ((!s_tile_tvalid || s_tile_tready) && source_beats.size() > 0
        && pick(0, 99) >= gap_percent) begin
      s_tile_tvalid <= 1'b1;
      {s_tile_tlast, s_tile_tuser, s_tile_tdata} <= source_beats[0];
    end
  end

  // CORE SIDE SINK
  int ready_percent = 70;
  int beats_at_pop = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && tr_valid && tr_ready) begin
      beats_out++;
      if (watch_end && tr_user && tr_last && tr_data[48]) begin
        beats_at_pop = beats_in;
      end
      if (expect_beats.size() == 0) begin
        fail($sformatf("unexpected beat %h", {tr_last, tr_user, tr_data}));
      end else if ({tr_last, tr_user, tr_data} !== expect_beats[0]) begin
        fail($sformatf("beat %h, expected %h", {tr_last, tr_user, tr_data}, expect_beats[0]));
        void'(expect_beats.pop_front());
      end else begin
        void'(expect_beats.pop_front());
      end
    end
    tr_ready <= (pick(0, 99) < ready_percent);
  end

  // TREADY RULES
  // Ready is low during the own reset, and low within the synchroniser delay of the
  // core reset or of accept falling.
  int accept_low_age = 100;
  int core_reset_age = 0;

  always @(posedge fab_clk) begin
    accept_low_age <= accept ? 0 : accept_low_age + 1;
    core_reset_age <= core_rst_port ? 0 : core_reset_age + 1;
    if (s_tile_tready && !fab_rst_n) begin
      fail("s_tile_tready during the fabric reset");
    end
    if (s_tile_tready && accept_low_age > 3) begin
      fail("s_tile_tready while accept is low");
    end
    if (s_tile_tready && core_reset_age > 4) begin
      fail("s_tile_tready while the core is in reset");
    end
  end

  // The core side is told of the fabric reset
  int fab_reset_age = 0;

  always @(posedge core_clk) begin
    fab_reset_age <= fab_rst_port ? 0 : fab_reset_age + 1;
    if (fab_reset_age > 5 && !fab_in_reset) begin
      fail("fab_in_reset low during the fabric reset");
    end
  end

  // FULL RATE
  // While rate_check is set, ready must stay high under an offered beat once
  // the first beat of the run has been taken.
  bit rate_check = 1'b0;
  bit rate_started = 1'b0;
  int rate_stalls = 0;

  always @(posedge fab_clk) begin
    if (rate_check && rate_started && s_tile_tvalid && !s_tile_tready) begin
      rate_stalls++;
    end
    if (rate_check && s_tile_tvalid && s_tile_tready) begin
      rate_started = 1'b1;
    end
  end

  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while ((source_beats.size() > 0 || s_tile_tvalid || expect_beats.size() > 0)
           && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    if (expect_beats.size() > 0 || source_beats.size() > 0) begin
      fail($sformatf("%s: %0d beats not delivered, %0d not sent", what, expect_beats.size(),
                     source_beats.size()));
    end
  endtask

  // Beats already in the FIFO may still be read until the core side sees the fabric
  // reset. The blender drops them then, so the expectation restarts at that point.
  task automatic wait_fab_in_reset();
    int waited;
    waited = 0;
    while (!fab_in_reset && waited < 20) begin
      @(posedge core_clk);
      waited++;
    end
    if (!fab_in_reset) begin
      fail("fab_in_reset did not rise after the fabric reset");
    end
  endtask

  // A reset of either side drops what is queued, and the sink waits for a header.
  task automatic restart_expectation();
    expect_beats.delete();
    skip_to_header = 1'b1;
  endtask

  // SCENARIO
  int seed = 1;
  int beats_before;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
    fab_rst_port  = 1'b1;
    accept = 1'b1;

    // Beats without a header after reset are discarded
    queue_packet(5, 1'b0);
    queue_packet(20, 1'b1);
    queue_packet(9, 1'b1);
    wait_drained("after reset");

    // Long traffic with back-pressure from the core side
    ready_percent = 15;
    gap_percent = 0;
    repeat (20) begin
      queue_packet(pick(1, 40), 1'b1);
    end
    wait_drained("back-pressure");

    // Two tiles at the full fabric rate with the core side always ready: the
    // FIFO's eight entries must never hold the stream back
    ready_percent = 100;
    gap_percent = 0;
    repeat (40) @(posedge fab_clk);
    rate_started = 1'b0;
    rate_stalls = 0;
    rate_check = 1'b1;
    queue_packet(513, 1'b1);
    queue_packet(513, 1'b1);
    wait_drained("full rate");
    rate_check = 1'b0;
    if (rate_stalls != 0) begin
      fail($sformatf("full rate: ready low under %0d offered beats", rate_stalls));
    end

    // Accept falls in mid-packet: input stops, then resumes whole
    ready_percent = 70;
    gap_percent = 10;
    queue_packet(300, 1'b1);
    repeat (pick(20, 60)) @(posedge fab_clk);
    @(posedge core_clk);
    accept = 1'b0;
    repeat (200) @(posedge fab_clk);
    beats_before = beats_in;
    repeat (200) @(posedge fab_clk);
    if (beats_in != beats_before) begin
      fail("beats taken while accept was low");
    end
    @(posedge core_clk);
    accept = 1'b1;
    wait_drained("accept");

    // An end packet behind a tile, then the next frame's tile with no gap: the
    // end packet is the last beat taken until accept falls and rises again
    gap_percent = 0;
    watch_end = 1'b1;
    ends_taken = 0;
    queue_packet(30, 1'b1);
    queue_end(16'd7);
    queue_packet(40, 1'b1);
    wait (ends_taken == 1);
    repeat (300) @(posedge fab_clk);
    if (beats_in != beats_at_end) begin
      fail($sformatf("tile behind an end packet: %0d beats taken after it with accept high",
                     beats_in - beats_at_end));
    end
    @(posedge core_clk);
    accept = 1'b0;
    repeat (20) @(posedge fab_clk);
    @(posedge core_clk);
    accept = 1'b1;
    wait_drained("tile behind an end packet");

    // An end packet alone, then the next frame's tile with no gap
    frame = 16'd8;
    ends_taken = 0;
    queue_end(16'd8);
    queue_packet(40, 1'b1);
    wait (ends_taken == 1);
    repeat (300) @(posedge fab_clk);
    if (beats_in != beats_at_end) begin
      fail($sformatf("end packet alone: %0d beats taken after it with accept high",
                     beats_in - beats_at_end));
    end
    @(posedge core_clk);
    accept = 1'b0;
    repeat (20) @(posedge fab_clk);
    @(posedge core_clk);
    accept = 1'b1;
    wait_drained("end packet alone");

    // An end packet of another frame does not end the blend: the port opens
    // again once the core side has taken it, with accept high throughout
    ends_taken = 0;
    ready_percent = 20;
    queue_end(16'd3);
    queue_packet(40, 1'b1);
    wait_drained("end packet of another frame");
    if (ends_taken != 1 || beats_at_pop != beats_at_end) begin
      fail($sformatf("end packet of another frame: %0d taken, %0d beats taken before the core side had it",
                     ends_taken, beats_at_pop - beats_at_end));
    end
    ready_percent = 70;
    watch_end = 1'b0;
    gap_percent = 10;

    // Core reset in mid-packet with the FIFO full: the packet's rest
    // and every queued beat are dropped
    queue_packet(300, 1'b1);
    repeat (pick(20, 60)) @(posedge fab_clk);
    ready_percent = 0;
    repeat (30) @(posedge fab_clk);
    core_rst_port = 1'b0;
    repeat (8) @(posedge fab_clk);
    restart_expectation();
    repeat (8) @(posedge fab_clk);
    core_rst_port = 1'b1;
    ready_percent = 70;
    queue_packet(12, 1'b1);
    wait_drained("core reset");

    // Fabric reset in mid-packet, with the source starting again at its next header
    queue_packet(300, 1'b1);
    repeat (pick(20, 60)) @(posedge fab_clk);
    fab_rst_port = 1'b0;
    @(posedge fab_clk);
    source_beats.delete();
    s_tile_tvalid <= 1'b0;
    wait_fab_in_reset();
    restart_expectation();
    repeat (16) @(posedge fab_clk);
    fab_rst_port = 1'b1;
    queue_packet(3, 1'b0);
    queue_packet(15, 1'b1);
    wait_drained("fabric reset");

    // Both resets together, with a header offered in the first cycle after release
    queue_packet(100, 1'b1);
    repeat (pick(10, 30)) @(posedge fab_clk);
    fab_rst_port  = 1'b0;
    core_rst_port = 1'b0;
    @(posedge fab_clk);
    source_beats.delete();
    s_tile_tvalid <= 1'b0;
    restart_expectation();
    repeat (16) @(posedge fab_clk);
    fab_rst_port  = 1'b1;
    core_rst_port = 1'b1;
    queue_packet(10, 1'b1);
    wait_drained("both resets");

    $display("beats in %0d, out %0d", beats_in, beats_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tile_rx_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $error("tile_rx_tb: watchdog");
    $finish;
  end

endmodule
