// Unit testbench of the tile blender against the feathered blend formula.
module tile_blend_check #(
  parameter int LANES = 2
) (
  output bit done,
  output int error_count
);
  import efov_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // DUT
  logic                      blend_active = 1'b0;
  logic [15:0]               frame_number = 16'd0;
  logic [2:0]                feather_log2 = 3'd3;
  pose_t                     pose = POSE_FIRST;
  logic                      fab_in_reset = 1'b0;
  logic                      blend_end;
  logic                      tr_valid = 1'b0;
  logic                      tr_ready;
  logic [63:0]               tr_data = '0;
  logic                      tr_user = 1'b0;
  logic                      tr_last = 1'b0;
  logic                      blend_start;
  logic signed [31:0]        blend_dx0;
  logic signed [31:0]        blend_dy0;
  logic                      warp_busy = 1'b0;
  logic                      bs_valid = 1'b0;
  logic                      bs_last = 1'b0;
  blend_sample_t [LANES-1:0] bs = '0;
  logic                      tt_valid;
  logic                      tt_ready = 1'b0;
  logic [63:0]               tt_data;
  logic                      tt_user;
  logic                      tt_last;
  logic                      idle;

  tile_blend #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .blend_active (blend_active),
    .frame_number (frame_number),
    .feather_log2 (feather_log2),
    .pose         (pose),
    .fab_in_reset (fab_in_reset),
    .blend_end    (blend_end),
    .tr_valid     (tr_valid),
    .tr_ready     (tr_ready),
    .tr_data      (tr_data),
    .tr_user      (tr_user),
    .tr_last      (tr_last),
    .blend_start  (blend_start),
    .blend_dx0    (blend_dx0),
    .blend_dy0    (blend_dy0),
    .warp_busy    (warp_busy),
    .bs_valid     (bs_valid),
    .bs_last      (bs_last),
    .bs           (bs),
    .tt_valid     (tt_valid),
    .tt_ready     (tt_ready),
    .tt_data      (tt_data),
    .tt_user      (tt_user),
    .tt_last      (tt_last),
    .idle         (idle)
  );

  // BOOKKEEPING
  int errors = 0;
  int packets_checked = 0;
  int blended_packets = 0;
  int end_pulses = 0;
  int ready_percent = 70;
  int gap_percent = 20;
  int sample_gap_percent = 0;

  // Cycles from driving the last sample to taking the tile's last beat: the
  // input register, two blend stages, the write-back, the read, the macro edge,
  // R1, the output register and the take. At three lanes a word lasts less than
  // its write, read-ahead and output read of the bank, so the output falls
  // behind during the blend and the tail is not bounded.
  localparam int BLEND_TAIL = 9;
  int ready_period = 0;               // ready one cycle in this many, 0 for random
  longint cycle = 0;
  longint last_sample_cycle = 0;
  longint last_beat_cycle = 0;
  int pass_rate_packets = 0;          // pass tiles checked for one beat a cycle
  int blend_tails = 0;                // blended tiles checked for their tail latency
  bit check_rates = 1'b0;
  int drops = 0;
  int bound_reached = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t, %0d lanes: %s", $time, LANES, message);
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Input beats, as the tile FIFO would present them: {tlast, tuser, tdata}
  logic [65:0] input_beats [$];

  // Expected output: header beats, a kind per packet and 512 old words per tile
  logic [65:0] expect_header [$];
  int          expect_kind [$];    // 0 unchanged, 1 blended, 2 end packet
  logic [63:0] expect_words [$];

  // Headers of blended tiles, in order, for the warp start check
  logic [65:0] blend_headers [$];

  // Samples of started tiles, 4096 per tile in raster order
  int sample_s [$];
  bit sample_inside [$];
  int sample_ix [$];
  int sample_iy [$];

  int feather_now;

  // BLEND FORMULA
  function automatic int blend_pixel(int s, bit in_window, int ix, int iy, int feather, int old);
    int value;
    int border;
    int full;
    int weight;
    int result;

    if (!in_window) begin
      return old;
    end
    value  = (s + 8) >> 4;
    border = ix;
    if (126 - ix < border) border = 126 - ix;
    if (iy < border) border = iy;
    if (62 - iy < border) border = 62 - iy;
    full   = 1 << feather;
    weight = (border < full) ? border : full;
    if (old == 0) begin
      result = value;
    end else begin
      result = (value * weight + old * (full - weight) + (full >> 1)) >> feather;
    end
    if (result < 1) result = 1;
    if (result > 255) result = 255;
    return result;
  endfunction

  function automatic int feather_of(input logic [2:0] code);
    return (code > 3'd4) ? 4 : int'(code);
  endfunction

  function automatic logic [63:0] tile_header(int tile_x, int tile_y, int frame, bit finish);
    logic [63:0] header;
    header        = '0;
    header[15:0]  = 16'(tile_x);
    header[31:16] = 16'(tile_y);
    header[47:32] = 16'(frame);
    header[48]    = finish;
    return header;
  endfunction

  function automatic bit tile_near(int tile_x, int tile_y);
    longint reach_x;
    longint reach_y;
    reach_x = 64 * longint'(tile_x) - longint'(pose.ox >>> 8);
    reach_y = 64 * longint'(tile_y) - longint'(pose.oy >>> 8);
    return reach_x <= 4096 && reach_x >= -4096 && reach_y <= 4096 && reach_y >= -4096;
  endfunction

  // STIMULUS BUILDERS
  // A well-formed tile. The expected outcome is taken from the state it will be blended in.
  task automatic send_tile(int tile_x, int tile_y, int frame, int blend_frame, bit header_abort);
    logic [63:0] header;
    logic [63:0] word;
    int kind;

    header = tile_header(tile_x, tile_y, frame, 1'b0);
    if (header_abort) begin
      header[49] = 1'b1;
    end
    input_beats.push_back({1'b0, 1'b1, header});
    kind = (frame == blend_frame && tile_near(tile_x, tile_y)) ? 1 : 0;
    expect_header.push_back({1'b0, 1'b1, tile_header(tile_x, tile_y, frame, 1'b0)});
    expect_kind.push_back(kind);
    if (kind == 1) begin
      blend_headers.push_back({1'b0, 1'b1, header});
    end
    for (int index = 0; index < 512; index++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        word[8 * byte_index +: 8] = (pick(0, 4) == 0) ? 8'd0 : 8'($urandom);
      end
      input_beats.push_back({index == 511, 1'b0, word});
      expect_words.push_back(word);
    end
  endtask

  task automatic send_end(int frame);
    logic [63:0] header;
    header = tile_header(0, 0, frame, 1'b1);
    input_beats.push_back({1'b1, 1'b1, header});
    expect_header.push_back({1'b1, 1'b1, header});
    expect_kind.push_back(2);
  endtask

  // Malformed packets, none of which may give an output
  task automatic send_malformed(int shape);
    logic [63:0] header;
    int length;

    header = tile_header(pick(0, 3), pick(0, 3), frame_number, 1'b0);
    case (shape)
      0: begin
        // data beats with no header
        for (int index = 0; index < 5; index++) begin
          input_beats.push_back({index == 4, 1'b0, {$urandom, $urandom}});
        end
      end
      1: begin
        // tlast before the 512th data beat
        length = pick(1, 511);
        input_beats.push_back({1'b0, 1'b1, header});
        for (int index = 0; index < length; index++) begin
          input_beats.push_back({index == length - 1, 1'b0, {$urandom, $urandom}});
        end
      end
      2: begin
        // no tlast on the 512th data beat, then stray beats
        length = (pick(0, 1) == 0) ? 515 : 1024;
        input_beats.push_back({1'b0, 1'b1, header});
        for (int index = 0; index < length; index++) begin
          input_beats.push_back({index == length - 1, 1'b0, {$urandom, $urandom}});
        end
      end
      3: begin
        // header inside a tile: the partial tile is lost, the new header starts a packet
        length = pick(0, 300);
        input_beats.push_back({1'b0, 1'b1, header});
        for (int index = 0; index < length; index++) begin
          input_beats.push_back({1'b0, 1'b0, {$urandom, $urandom}});
        end
      end
      4: begin
        // tile header with tlast
        input_beats.push_back({1'b1, 1'b1, header});
      end
      default: begin
        // end header without tlast, then a data beat
        header[48] = 1'b1;
        input_beats.push_back({1'b0, 1'b1, header});
        input_beats.push_back({1'b1, 1'b0, {$urandom, $urandom}});
      end
    endcase
  endtask

  // INPUT DRIVER
  always @(posedge clk) begin
    if (tr_valid && tr_ready) begin
      void'(input_beats.pop_front());
      tr_valid <= 1'b0;
    end
    if (fab_in_reset) begin
      tr_valid <= 1'b0;
    end else if ((!tr_valid || tr_ready) && input_beats.size() > 0
                 && pick(0, 99) >= gap_percent) begin
      tr_valid <= 1'b1;
      tr_last  <= input_beats[0][65];
      tr_user  <= input_beats[0][64];
      tr_data  <= input_beats[0][63:0];
    end
  end

  // OUTPUT READY
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_period > 0) begin
      tt_ready <= (cycle % ready_period) == 0;
    end else begin
      tt_ready <= (pick(0, 99) < ready_percent);
    end
  end

  // SAMPLE SOURCE
  // Models the warp generator and lanes: a latency, then 4096 samples with no back-pressure.
  // Busy falls before the last samples, as the generator finishes ahead of the lanes.
  task automatic run_source(int values [], bit insides [], int columns [], int rows [],
                            bit row_aligned);
    int produced;
    int x;
    int y;

    repeat (pick(4, 20)) @(posedge clk);
    produced = 0;
    x = 0;
    y = 0;
    while (produced < 4096) begin
      if (pick(0, 99) < sample_gap_percent) begin
        bs_valid <= 1'b0;
        bs_last  <= 1'b0;
      end else begin
        blend_sample_t [LANES-1:0] beat;
        beat = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (produced < 4096 && (!row_aligned || lane == 0 || x != 0)) begin
            beat[lane].en        = 1'b1;
            beat[lane].in_window = insides[produced];
            beat[lane].s         = 12'(values[produced]);
            beat[lane].ix        = 7'(columns[produced]);
            beat[lane].iy        = 6'(rows[produced]);
            beat[lane].x         = 7'(x);
            beat[lane].y         = 6'(y);
            produced++;
            x++;
            if (x == 64) begin
              x = 0;
              y++;
            end
          end
        end
        bs       <= beat;
        bs_valid <= 1'b1;
        bs_last  <= (produced == 4096);
        if (produced == 4096) begin
          last_sample_cycle = cycle;
        end
      end
      if (4096 - produced < 3 * LANES) begin
        warp_busy <= 1'b0;
      end
      @(posedge clk);
    end
    bs_valid  <= 1'b0;
    bs_last   <= 1'b0;
    warp_busy <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (blend_start && rst_n) begin
      logic [65:0] header;
      logic signed [31:0] expect_dx0;
      logic signed [31:0] expect_dy0;
      int values [];
      bit insides [];
      int columns [];
      int rows [];

      if (warp_busy) begin
        fail("blend_start while the warp generator is busy");
      end
      if (blend_headers.size() == 0) begin
        fail("blend_start with no tile to blend");
      end else begin
        header     = blend_headers.pop_front();
        expect_dx0 = (32'(signed'(header[15:0])) <<< 14) - pose.ox;
        expect_dy0 = (32'(signed'(header[31:16])) <<< 14) - pose.oy;
        if (blend_dx0 !== expect_dx0 || blend_dy0 !== expect_dy0) begin
          fail($sformatf("blend start (%0d, %0d), expected (%0d, %0d)", blend_dx0, blend_dy0,
                         expect_dx0, expect_dy0));
        end
      end
      values  = new[4096];
      insides = new[4096];
      columns = new[4096];
      rows    = new[4096];
      for (int index = 0; index < 4096; index++) begin
        insides[index] = (pick(0, 99) < 80);
        values[index]  = (pick(0, 9) == 0) ? ((pick(0, 1) == 0) ? 0 : 4095)
                         : pick(0, 4080);
        if (!insides[index]) begin
          columns[index] = pick(0, 127);
          rows[index]    = pick(0, 63);
        end else begin
          columns[index] = (pick(0, 1) == 0) ? pick(0, 126)
                         : ((pick(0, 1) == 0) ? pick(0, 18)
                                                         : pick(108, 126));
          rows[index]    = (pick(0, 1) == 0) ? pick(0, 62)
                         : ((pick(0, 1) == 0) ? pick(0, 18)
                                                         : pick(44, 62));
        end
        sample_s.push_back(values[index]);
        sample_inside.push_back(insides[index]);
        sample_ix.push_back(columns[index]);
        sample_iy.push_back(rows[index]);
      end
      warp_busy <= 1'b1;
      fork
        run_source(values, insides, columns, rows, 1'(pick(0, 1)));
      join_none
    end
  end

  // OUTPUT CHECKER
  int          out_packet_beat = 0;   // 0 header, 1..512 data
  int          out_kind = -1;
  logic [65:0] hold_beat;
  logic        hold_pending = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || fab_in_reset) begin
      hold_pending <= 1'b0;
    end else begin
      // A beat offered and not taken stays the same
      if (hold_pending && (!tt_valid || {tt_last, tt_user, tt_data} !== hold_beat)) begin
        fail("output beat changed before it was taken");
      end
      hold_pending <= tt_valid && !tt_ready;
      hold_beat    <= {tt_last, tt_user, tt_data};

      if (tt_valid && tt_ready) begin
        logic [65:0] beat;
        beat = {tt_last, tt_user, tt_data};
        if (out_packet_beat == 0) begin
          if (expect_header.size() == 0) begin
            fail($sformatf("unexpected output beat %h", beat));
          end else begin
            logic [65:0] header;
            header   = expect_header.pop_front();
            out_kind = expect_kind.pop_front();
            if (beat !== header) begin
              fail($sformatf("header %h, expected %h", beat, header));
            end
            if (out_kind == 1) begin
              blended_packets++;
            end
            out_packet_beat = (out_kind == 2) ? 0 : 1;
            if (out_kind == 2) begin
              packets_checked++;
            end
          end
        end else begin
          logic [63:0] old_word;
          logic [63:0] want;
          old_word = expect_words.pop_front();
          want = old_word;
          if (out_kind == 1) begin
            for (int byte_index = 0; byte_index < 8; byte_index++) begin
              int s;
              bit in_window;
              int ix;
              int iy;
              s      = sample_s.pop_front();
              in_window = sample_inside.pop_front();
              ix     = sample_ix.pop_front();
              iy     = sample_iy.pop_front();
              want[8 * byte_index +: 8] = 8'(blend_pixel(s, in_window, ix, iy, feather_now,
                                                          int'(old_word[8 * byte_index +: 8])));
            end
          end
          // With ready held high a tile leaves at one beat a cycle, and a blended
          // tile's last beat follows its last sample by the pipeline, the bank and
          // the output register alone.
          if (check_rates && out_kind == 0 && out_packet_beat > 1 && cycle != last_beat_cycle + 1) begin
            fail($sformatf("beat %0d of a tile %0d cycles after the one before", out_packet_beat,
                           cycle - last_beat_cycle));
          end
          if (check_rates && out_packet_beat == 512) begin
            if (out_kind == 0) begin
              pass_rate_packets++;
            end else if (LANES < 3) begin
              blend_tails++;
              if (cycle - last_sample_cycle > BLEND_TAIL) begin
                fail($sformatf("last beat of a blended tile %0d cycles after its last sample",
                               cycle - last_sample_cycle));
              end
            end
          end
          last_beat_cycle = cycle;
          if (beat !== {out_packet_beat == 512, 1'b0, want}) begin
            fail($sformatf("packet %0d beat %0d kind %0d: %h, expected %h", packets_checked,
                           out_packet_beat, out_kind, beat, {out_packet_beat == 512, 1'b0, want}));
          end
          if (out_packet_beat == 512) begin
            out_packet_beat = 0;
            packets_checked++;
          end else begin
            out_packet_beat++;
          end
        end
      end
    end
  end

  // DEPTH BOUNDS AND REPLAY
  // The old words read ahead reach their bound, and reads for the output are
  // dropped and replayed under back-pressure.
  always @(posedge clk) begin
    if (rst_n && dut.send_drop) begin
      drops++;
    end
    if (rst_n && dut.old_ahead == dut.OLD_DEPTH) begin
      bound_reached++;
    end
  end

  // IDLE OUTPUT
  // idle closes the blender's clock gate, so it must rise once the blender has
  // nothing left to do, and it must be low in every cycle before an edge that has
  // to load a register. The blender is quiet when no frame is blended, no fabric
  // reset is seen, the tile input is at a packet boundary with nothing offered,
  // every packet it took has left on the output, and no sample or warp run is
  // under way. Within IDLE_LATENCY quiet cycles idle must be high. Registers must
  // load while a tile beat or sample beat is offered, an output beat waits, a
  // fabric reset is seen, a start or end pulse is out, and in the first cycle
  // without blend_active after an end pulse, which clears the frame's end flag.
  localparam int IDLE_LATENCY = 2;

  logic input_boundary = 1'b1;
  logic end_flag = 1'b0;
  logic quiet = 1'b0;
  logic must_load;
  int   quiet_stretches = 0;
  int   load_checks = 0;

  always @(posedge clk) begin
    if (!rst_n || fab_in_reset) begin
      input_boundary <= 1'b1;
    end else if (tr_valid && tr_ready) begin
      input_boundary <= tr_last;
    end
    if (!rst_n) begin
      end_flag <= 1'b0;
    end else if (blend_end) begin
      end_flag <= 1'b1;
    end else if (!blend_active) begin
      end_flag <= 1'b0;
    end
  end

  always @(negedge clk) begin
    quiet <= rst_n && !blend_active && !fab_in_reset && !tr_valid && input_beats.size() == 0
             && input_boundary && !tt_valid && expect_header.size() == 0 && out_packet_beat == 0
             && !bs_valid && !warp_busy;
  end

  assign must_load = tr_valid || bs_valid || tt_valid || fab_in_reset || blend_start || blend_end
                     || (end_flag && !blend_active);

  assert property (@(posedge clk) disable iff (!rst_n) quiet [* IDLE_LATENCY] |-> idle)
  else fail($sformatf("idle low after %0d quiet cycles", IDLE_LATENCY));

  assert property (@(posedge clk) disable iff (!rst_n) must_load |-> !idle)
  else fail("idle high in a cycle whose edge must load a register");

  // Cycles in which each check had something to test
  int quiet_run = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      quiet_run = quiet ? quiet_run + 1 : 0;
      if (quiet_run == IDLE_LATENCY) begin
        quiet_stretches++;
      end
      if (must_load) begin
        load_checks++;
      end
    end
  end

  // END PULSES
  always @(posedge clk) begin
    if (rst_n && blend_end) begin
      end_pulses++;
    end
  end

  // No tile beat is taken while the fabric side is in reset
  always @(posedge clk) begin
    if (rst_n && fab_in_reset && tr_ready) begin
      fail("tr_ready during a fabric reset");
    end
  end

  // SCENARIO HELPERS
  task automatic wait_end(int expected_pulses, string what);
    int waited;
    waited = 0;
    while (end_pulses < expected_pulses && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (end_pulses != expected_pulses) begin
      fail($sformatf("%s: %0d end pulses, expected %0d", what, end_pulses, expected_pulses));
    end
  endtask

  task automatic start_frame(int frame);
    int origin_x;
    int origin_y;
    frame_number = 16'(frame);
    feather_log2 = 3'(pick(0, 7));
    feather_now  = feather_of(feather_log2);
    origin_x     = pick(0, 40000) - 20000;
    origin_y     = pick(0, 40000) - 20000;
    pose.c       = 16'($urandom);
    pose.s       = 16'($urandom);
    pose.ox      = 32'(origin_x * 256 + pick(0, 255));
    pose.oy      = 32'(origin_y * 256 + pick(0, 255));
    @(posedge clk);
    blend_active <= 1'b1;
  endtask

  task automatic stop_frame();
    @(posedge clk);
    blend_active <= 1'b0;
    repeat (5) @(posedge clk);
  endtask

  function automatic int near_tile(int origin);
    return (origin >>> 6) + pick(0, 8) - 4;
  endfunction

  task automatic drain_outputs(string what);
    int waited;
    waited = 0;
    while ((expect_header.size() != 0 || out_packet_beat != 0) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (expect_header.size() != 0 || out_packet_beat != 0) begin
      fail($sformatf("%s: %0d packets never came out", what, expect_header.size()));
    end
  endtask

  task automatic fabric_reset(int length);
    fab_in_reset <= 1'b1;
    @(posedge clk);
    input_beats.delete();
    expect_header.delete();
    expect_kind.delete();
    expect_words.delete();
    blend_headers.delete();
    sample_s.delete();
    sample_inside.delete();
    sample_ix.delete();
    sample_iy.delete();
    out_packet_beat = 0;
    repeat (length) @(posedge clk);
    fab_in_reset <= 1'b0;
    @(posedge clk);
  endtask

  // SCENARIO
  int seed = 1;
  int pulses = 0;
  int origin_tile_x;
  int origin_tile_y;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed + 1000 * LANES));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Frame 5: blended, wrong frame, far, boundary and malformed packets
    start_frame(5);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 5, 5, 1'b1);
    send_malformed(0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 4, 5, 1'b0);
    send_malformed(1);
    send_tile((origin_tile_x >>> 6) + 80, near_tile(origin_tile_y), 5, 5, 1'b0);
    send_malformed(2);
    send_malformed(2);
    send_malformed(3);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 5, 5, 1'b0);
    send_malformed(4);
    send_malformed(5);
    send_end(4);
    send_end(5);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 5, 6, 1'b0);
    wait_end(++pulses, "frame 5");
    if (expect_header.size() != 1) begin
      fail($sformatf("frame 5 ended with %0d packets left, expected 1", expect_header.size()));
    end
    stop_frame();

    // Frame 6: the late tile is returned unchanged, then tiles at the reach boundary
    start_frame(6);
    sample_gap_percent = 0;
    ready_percent = 100;
    gap_percent = 0;
    begin
      int tile_x;
      int tile_y;
      // Origin x on a tile edge and origin y one pixel past one, so that the reach
      // is exactly 4096 in x and 4097 in y for the tiles below.
      tile_x  = int'(pose.ox >>> 14);
      tile_y  = int'(pose.oy >>> 14);
      pose.ox = 32'(tile_x * 16384 + pick(0, 255));
      pose.oy = 32'(tile_y * 16384 + 256 + pick(0, 255));
      send_tile(tile_x + 64, tile_y, 6, 6, 1'b0);
      send_tile(tile_x - 64, tile_y, 6, 6, 1'b0);
      send_tile(tile_x, tile_y - 64, 6, 6, 1'b0);
      send_tile(tile_x, tile_y + 64, 6, 6, 1'b0);
      send_tile(tile_x + 65, tile_y, 6, 6, 1'b0);
    end
    send_end(6);
    wait_end(++pulses, "frame 6");
    drain_outputs("frame 6");
    stop_frame();

    // Frame 7: no tile at all
    start_frame(7);
    send_end(7);
    wait_end(++pulses, "frame 7");
    stop_frame();

    // Frame 8: fabric reset in the middle of a blend ends the frame
    ready_percent = 30;
    gap_percent = 30;
    sample_gap_percent = 40;
    start_frame(8);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 8, 8, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 8, 8, 1'b0);
    send_end(8);
    repeat (pick(600, 3000)) @(posedge clk);
    fabric_reset(25);
    wait_end(++pulses, "frame 8 after fabric reset");
    repeat (20) @(posedge clk);
    if (end_pulses != pulses) begin
      fail("more than one end pulse after the fabric reset");
    end
    stop_frame();

    // Frame 9: normal traffic after the fabric reset, at full sample rate
    sample_gap_percent = 0;
    ready_percent = 80;
    gap_percent = 10;
    start_frame(9);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 9, 9, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 9, 9, 1'b0);
    send_end(9);
    wait_end(++pulses, "frame 9");
    drain_outputs("frame 9");
    stop_frame();

    // Fabric reset with no frame being blended drops a queued tile and gives no end pulse
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 10, 10, 1'b0);
    repeat (1200) @(posedge clk);
    fabric_reset(30);
    repeat (50) @(posedge clk);
    if (end_pulses != pulses) begin
      fail("end pulse from a fabric reset outside a blend");
    end
    if (!idle) begin
      fail("not idle after the queued tile was dropped");
    end

    // Frame 10: back-pressure held low for a long stretch
    start_frame(10);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    ready_percent = 0;
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 10, 10, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 10, 10, 1'b0);
    send_end(10);
    repeat (6000) @(posedge clk);
    ready_percent = 60;
    wait_end(++pulses, "frame 10");
    drain_outputs("frame 10");
    stop_frame();

    // Frame 11: output rates with ready held high
    ready_percent = 100;
    gap_percent = 0;
    sample_gap_percent = 0;
    check_rates = 1'b1;
    start_frame(11);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 3, 11, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 11, 11, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 11, 11, 1'b0);
    send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 2, 11, 1'b0);
    send_end(11);
    wait_end(++pulses, "frame 11");
    drain_outputs("frame 11");
    stop_frame();
    check_rates = 1'b0;

    // Frame 12: ready in one cycle of every two to five, so output reads are
    // dropped and replayed at every phase of the read pipeline
    gap_percent = 10;
    start_frame(12);
    origin_tile_x = int'(pose.ox >>> 8);
    origin_tile_y = int'(pose.oy >>> 8);
    for (int period = 2; period <= 5; period++) begin
      ready_period = period;
      send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 12, 12, 1'b0);
      send_tile(near_tile(origin_tile_x), near_tile(origin_tile_y), 7, 12, 1'b0);
      drain_outputs($sformatf("frame 12, ready every %0d cycles", period));
    end
    send_end(12);
    wait_end(++pulses, "frame 12");
    drain_outputs("frame 12");
    ready_period = 0;
    stop_frame();

    repeat (20) @(posedge clk);
    if (!idle) begin
      fail("not idle at the end");
    end
    if (sample_s.size() != 0) begin
      fail($sformatf("%0d samples left unchecked", sample_s.size()));
    end
    $display("%0d lanes: packets checked %0d, blended %0d, end pulses %0d", LANES, packets_checked,
             blended_packets, end_pulses);
    $display("idle checks: %0d quiet stretches, %0d loading cycles", quiet_stretches, load_checks);
    if (quiet_stretches < 5 || load_checks < 1000) begin
      fail("too few cycles exercised the idle checks");
    end
    $display("rates: %0d pass tiles at one beat a cycle, %0d blended tails; %0d dropped reads, %0d cycles at the read-ahead bound",
             pass_rate_packets, blend_tails, drops, bound_reached);
    if (pass_rate_packets < 2 || (LANES < 3 && blend_tails < 2) || drops < 100 || bound_reached < 100) begin
      fail("too few cycles exercised the rates, the replay or the read-ahead bound");
    end
    if (blended_packets < 12) begin
      fail($sformatf("only %0d blended packets", blended_packets));
    end
    error_count = errors;
    done = 1'b1;
  end

endmodule

// Every lane count the design accepts, side by side.
module tile_blend_tb;

  bit done [3];
  int errors [3];

  tile_blend_check #(.LANES(1)) u_lanes1 (.done(done[0]), .error_count(errors[0]));
  tile_blend_check #(.LANES(2)) u_lanes2 (.done(done[1]), .error_count(errors[1]));
  tile_blend_check #(.LANES(3)) u_lanes3 (.done(done[2]), .error_count(errors[2]));

  initial begin
    wait (done[0] && done[1] && done[2]);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("tile_blend_tb: %0d, %0d and %0d errors at one, two and three lanes", errors[0], errors[1],
             errors[2]);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #40ms;
    $display("BENCH FAIL");
    $error("tile_blend_tb: watchdog");
    $finish;
  end

endmodule
