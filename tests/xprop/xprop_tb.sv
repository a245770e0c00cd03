`timescale 1ns/1ps

// Four-state bench that holds every control output known after each reset.
module xprop_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real PIX_PERIOD = 12.5;
  localparam real FAB_PERIOD = 10.0;
  localparam real RESET_NS = 200.0;          // 16 cycles of the slowest clock
  localparam int PHASE_CYCLES = 400;         // core cycles after the last reset
  localparam real WAIT_LIMIT_NS = 400000.0;  // for the traffic that a reset waits on

  // SETTINGS
  int unsigned seed = 1;
  string omit_reset = "";

  // PORTS
  logic        core_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        pix_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;

  logic [63:0] s_frame_tdata = '0;
  logic [1:0]  s_frame_tuser = '0;
  logic        s_frame_tlast = 1'b0;
  logic        s_frame_tvalid = 1'b0;
  logic        s_frame_tready;

  logic [63:0] s_tile_tdata = '0;
  logic        s_tile_tuser = 1'b0;
  logic        s_tile_tlast = 1'b0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;

  logic [63:0] m_tile_tdata;
  logic        m_tile_tuser;
  logic        m_tile_tlast;
  logic        m_tile_tvalid;
  logic        m_tile_tready = 1'b0;

  logic [31:0] m_result_tdata;
  logic        m_result_tlast;
  logic        m_result_tvalid;
  logic        m_result_tready = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  efov dut (
    .core_clk,
    .core_rst_n,
    .pix_clk,
    .pix_rst_n,
    .fab_clk,
    .fab_rst_n,
    .s_frame_tdata,
    .s_frame_tuser,
    .s_frame_tlast,
    .s_frame_tvalid,
    .s_frame_tready,
    .s_tile_tdata,
    .s_tile_tuser,
    .s_tile_tlast,
    .s_tile_tvalid,
    .s_tile_tready,
    .m_tile_tdata,
    .m_tile_tuser,
    .m_tile_tlast,
    .m_tile_tvalid,
    .m_tile_tready,
    .m_result_tdata,
    .m_result_tlast,
    .m_result_tvalid,
    .m_result_tready,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // CLOCKS
  // The three clocks start at unrelated phases.
  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.7;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #6.3;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // RANDOM NUMBERS
  int unsigned random_frame;
  int unsigned random_tile;

  function automatic int unsigned mix(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // FRAME TRAFFIC
  // A configuration packet, then frames of 64 lines of 16 beats, so that every
  // frame holds a window at the default crop.
  localparam logic [63:0] CONFIG_BEAT = 64'h0000_0006_C080_8222;  // iterations 2, 2, 2
  int frame_beat = 0;
  bit traffic = 1'b0;

  function automatic logic [66:0] frame_event(input int beat, input int unsigned noise);
    if (beat == 0)
      return {1'b0, 2'b11, CONFIG_BEAT};
    if (beat == 1)
      return {1'b1, 2'b10, 64'd0};
    beat = (beat - 2) % 1024;
    return {beat % 16 == 15, beat == 0 ? 2'b01 : 2'b00, {mix(noise), noise}};
  endfunction

  always @(posedge pix_clk) begin
    int next_beat;
    next_beat = frame_beat + int'(s_frame_tvalid && s_frame_tready);
    frame_beat <= next_beat;
    random_frame = mix(random_frame);
    if (!traffic)
      s_frame_tvalid <= 1'b0;
    else if (!s_frame_tvalid || s_frame_tready) begin
      s_frame_tvalid <= random_frame[3:0] != 0;
      {s_frame_tlast, s_frame_tuser, s_frame_tdata} <= frame_event(next_beat, random_frame);
    end
  end

  // RESULT AND TILE OUTPUTS
  // Each complete result packet names a frame whose blending then gets one tile
  // and its end packet.
  int result_words = 0;
  int result_packets = 0;
  int tile_packets = 0;
  logic [15:0] result_frame;
  logic [15:0] blend_queue [$];

  always @(posedge fab_clk) begin
    random_tile = mix(random_tile);
    m_tile_tready <= traffic && random_tile[5];
    m_result_tready <= traffic && random_tile[6];
    if (m_result_tvalid === 1'b1 && m_result_tready) begin
      if (result_words == 0) begin
        result_frame = m_result_tdata[15:0];
        $display("result of frame %0d, flags %02h, at %0.1f ns", m_result_tdata[15:0], m_result_tdata[23:16], $realtime);
      end
      result_words++;
      if (m_result_tlast === 1'b1) begin
        if (result_words == 8) begin
          result_packets++;
          blend_queue.push_back(result_frame);
        end
        result_words = 0;
      end
    end
    if (m_tile_tvalid === 1'b1 && m_tile_tready && m_tile_tlast === 1'b1) begin
      tile_packets++;
      $display("tile packet out at %0.1f ns", $realtime);
    end
  end

  // TILE INPUT
  // Beat 0 is the tile header, 1 to 512 the pixels, 513 the end packet.
  int tile_beat = 0;

  function automatic logic [65:0] tile_event(input int beat, input logic [15:0] frame, input int unsigned noise);
    if (beat == 0)
      return {1'b0, 1'b1, 16'd0, frame, 32'd0};
    if (beat == 513)
      return {1'b1, 1'b1, 15'd0, 1'b1, frame, 32'd0};
    return {beat == 512, 1'b0, {mix(noise), noise}};
  endfunction

  always @(posedge fab_clk) begin
    int next_beat;
    next_beat = tile_beat;
    if (s_tile_tvalid && s_tile_tready) begin
      next_beat = tile_beat + 1;
      if (tile_beat == 513) begin
        next_beat = 0;
        void'(blend_queue.pop_front());
      end
    end
    tile_beat <= next_beat;
    if (!traffic || blend_queue.size() == 0 || (next_beat == 0 && s_tile_tvalid && s_tile_tready))
      s_tile_tvalid <= 1'b0;
    else if (!s_tile_tvalid || s_tile_tready) begin
      s_tile_tvalid <= random_tile[2:0] != 0;
      {s_tile_tlast, s_tile_tuser, s_tile_tdata} <= tile_event(next_beat, blend_queue[0], random_tile);
    end
  end

  // CHECKS
  // Every control output is sampled on each edge of its own clock once the
  // first reset has run its minimum length.
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  task automatic unknown(input string name);
    unknown_cycles++;
    if (unknown_cycles <= 20)
      $error("%s is unknown at %0.3f ns", name, $realtime);
  endtask

  always @(posedge pix_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(s_frame_tready))
        unknown("s_frame_tready");
    end
  end

  always @(posedge fab_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(s_tile_tready))
        unknown("s_tile_tready");
      if ($isunknown(m_tile_tvalid))
        unknown("m_tile_tvalid");
      if ($isunknown(m_tile_tlast))
        unknown("m_tile_tlast");
      if ($isunknown(m_tile_tuser))
        unknown("m_tile_tuser");
      if ($isunknown(m_result_tvalid))
        unknown("m_result_tvalid");
      if ($isunknown(m_result_tlast))
        unknown("m_result_tlast");
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(scan_out))
        unknown("scan_out");
    end
  end

  // RESETS
  real deadline;
  int missed_waits = 0;

  task automatic pulse_reset(input string which);
    if ($realtime >= deadline) begin
      missed_waits++;
      $error("the traffic before the %s reset never came", which);
    end
    $display("reset %s at %0.1f ns, frame beat %0d of its frame, tile beat %0d", which, $realtime,
             frame_beat < 2 ? 0 : (frame_beat - 2) % 1024, tile_beat);
    if (which == "all" || which == "core")
      core_rst_n = (omit_reset == "core");
    if (which == "all" || which == "pix")
      pix_rst_n = (omit_reset == "pix");
    if (which == "all" || which == "fab")
      fab_rst_n = (omit_reset == "fab");
    #(RESET_NS);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("omit_reset=%s", omit_reset));
    random_frame = seed * 32'h9E37_79B9 + 1;
    random_tile = seed * 32'h85EB_CA6B + 7;

    // Power-up state is unknown until the first reset, which starts at once.
    deadline = WAIT_LIMIT_NS;
    pulse_reset("all");
    checking = 1'b1;
    traffic = 1'b1;

    // Each reset alone, in the middle of traffic
    // Core reset once the first frame's tile is back and the second frame registers.
    deadline = $realtime + WAIT_LIMIT_NS;
    while (tile_packets < 2 && $realtime < deadline)
      @(posedge fab_clk);
    #(20000.0);
    pulse_reset("core");

    // Fabric reset halfway through a tile packet of the restarted first frame
    deadline = $realtime + WAIT_LIMIT_NS;
    while (tile_beat != 256 && $realtime < deadline)
      @(posedge fab_clk);
    pulse_reset("fab");

    // Pixel reset halfway through a frame
    deadline = $realtime + WAIT_LIMIT_NS;
    while ((frame_beat < 2 || (frame_beat - 2) % 1024 != 500) && $realtime < deadline)
      @(posedge pix_clk);
    pulse_reset("pix");
    repeat (PHASE_CYCLES) @(posedge core_clk);

    $display("FIGURE xprop_checked_cycles %0d", checked_cycles);
    $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE xprop_frame_beats %0d", frame_beat);
    $display("FIGURE xprop_result_packets %0d", result_packets);
    $display("FIGURE xprop_tile_packets %0d", tile_packets);
    if (unknown_cycles == 0 && checked_cycles > 0 && missed_waits == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
