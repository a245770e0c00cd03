`timescale 1ns/1ps

// Self-checking top-level testbench of the mosaicking engine.
module efov_tb;

  typedef logic [67:0] line_t;

  // TIMING
  localparam real PIX_PERIOD = 12.5;
  localparam real FAB_PERIOD = 10.0;
  localparam int CROSSING_EDGES = 4;         // edges before another domain's reset reaches a port
  localparam int READY_EDGES = 1;            // an edge that meets the reset assertion may see the old ready
  localparam int SETTLE_EDGES = 12;          // edges after both resets before the frame port must be ready
  localparam int FLUSH_EDGES = 400;          // fabric edges for an open packet to close after a core reset
  localparam int BLEND_GRACE_EDGES = 16;     // fabric edges between a blend's start or end and s_tile_tready
  localparam int TURNAROUND_LIMIT = 128;     // core cycles, the specification's limit
  localparam int LANE_CYCLES_LIMIT = 8600;   // full-level iteration cycles times LANES
  localparam real PROGRESS_LIMIT_NS = 2.0e6;     // over a registration of 15 iterations a level
  localparam real RUN_LIMIT_NS = 3.0e7;
  localparam real IDLE_LEAD_NS = 2000.0;     // from the last workload output to the idle window
  localparam real IDLE_NS = 22000.0;         // idle window of the power check
  localparam real STALL_NS = 4000.0;         // an output ready held low after a long idle

  real core_period = 8.695;
  real reset_min_ns;
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int sweep_count = 8;

  // PORTS
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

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
  logic        m_tile_tready = 1'b1;

  logic [31:0] m_result_tdata;
  logic        m_result_tlast;
  logic        m_result_tvalid;
  logic        m_result_tready = 1'b1;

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

  // RANDOM NUMBERS
  // Each stream has its own generator, so a run's traffic depends on +seed alone.
  int unsigned random_frame;
  int unsigned random_tile;
  int unsigned random_result;
  int unsigned random_tile_out;
  int unsigned random_script;

  function automatic int unsigned mix(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned seeded(input int unsigned stream);
    int unsigned value;
    value = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h1234_5677;
    if (value == 0)
      value = 1;
    repeat (4)
      value = mix(value);
    return value;
  endfunction

  // FAILURE
  bit checks_on = 1'b0;
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
      $error("%s", message);
      $finish;
    end
  endtask

  // VECTORS
  // Every case is appended to these stores, so that lines of an earlier case stay valid.
  line_t       frame_store[$];
  line_t       tile_in_store[$];
  line_t       tile_store[$];           // expected m_tile beats, and tiles to come back unchanged
  logic [31:0] result_store[$];
  logic [31:0] mask_store[$];

  localparam int CASES = 3;
  string case_name[CASES];
  int case_frame_first[CASES];
  int case_frame_end[CASES];
  int case_tile_first[CASES];
  int case_tile_end[CASES];
  int case_result_first[CASES];
  int case_result_end[CASES];
  int case_out_first[CASES];
  int case_out_end[CASES];
  int case_config[CASES];                // line of the first configuration beat, or -1
  int case_width[CASES];                 // beats per line of the first frame
  int case_crop_y[CASES];
  int case_frame_base[CASES];            // engine frame number before the case's first result
  int start_line[$];                     // frame-start beats of every case
  int start_case[$];

  function automatic bit is_control(input line_t line);
    return line[67];
  endfunction

  function automatic int packet_length(input line_t header);
    return (header[48] || header[49]) ? 1 : 513;
  endfunction

  task automatic read_lines(input string path, input int kind, output int count);
    int file;
    string text;
    line_t value;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("vector file %s cannot be read", path));
    while (!$feof(file)) begin
      if ($fgets(text, file) <= 0)
        break;
      if ($sscanf(text, "%h", value) != 1)
        continue;
      case (kind)
        0: frame_store.push_back(value);
        1: tile_in_store.push_back(value);
        2: result_store.push_back(value[31:0]);
        3: mask_store.push_back(value[31:0]);
        4: tile_store.push_back(value);
        default: counts_read.push_back(int'(value[31:0]));
      endcase
      count++;
    end
    $fclose(file);
  endtask

  int counts_read[$];

  task automatic load_case(input int slot, input string name);
    string folder;
    string files[5];
    int count[5];
    int extra;
    folder = {case_dir, "/", name};
    files = '{"frame.hex", "tile.hex", "result.hex", "result_mask.hex", "tile_out.hex"};
    case_name[slot] = name;
    case_frame_first[slot] = frame_store.size();
    case_tile_first[slot] = tile_in_store.size();
    case_result_first[slot] = result_store.size();
    case_out_first[slot] = tile_store.size();
    foreach (files[index])
      read_lines({folder, "/", files[index]}, index, count[index]);
    case_frame_end[slot] = frame_store.size();
    case_tile_end[slot] = tile_in_store.size();
    case_result_end[slot] = result_store.size();
    case_out_end[slot] = tile_store.size();

    // Sizes against counts.hex
    counts_read.delete();
    read_lines({folder, "/counts.hex"}, 5, extra);
    if (counts_read.size() != 5)
      fail($sformatf("%s/counts.hex holds %0d counts, not 5", folder, counts_read.size()));
    // The last two counts stand in either order, because the generator and its notes differ.
    for (int index = 0; index < 3; index++)
      if (counts_read[index] != count[index])
        fail($sformatf("%s/%s has %0d lines, counts.hex says %0d", folder, files[index], count[index], counts_read[index]));
    if (!(counts_read[3] == count[3] && counts_read[4] == count[4]) && !(counts_read[3] == count[4] && counts_read[4] == count[3]))
      fail($sformatf("%s: result_mask.hex and tile_out.hex have %0d and %0d lines, counts.hex says %0d and %0d",
                     folder, count[3], count[4], counts_read[3], counts_read[4]));
    if (count[2] % 8 != 0 || count[3] != count[2])
      fail($sformatf("%s holds %0d result words and %0d masks", folder, count[2], count[3]));
    $display("case %s: %0d frame, %0d tile, %0d result and %0d tile output lines", name, count[0], count[1], count[2], count[4]);

    // Frame starts, configuration, line width and crop
    case_config[slot] = -1;
    case_width[slot] = 16;
    case_crop_y[slot] = 0;
    for (int line = case_frame_first[slot]; line < case_frame_end[slot]; line++) begin
      if (is_control(frame_store[line]))
        continue;
      if (frame_store[line][65:64] == 2'b01) begin
        start_line.push_back(line);
        start_case.push_back(slot);
      end
      if (frame_store[line][65:64] == 2'b11 && line + 1 < case_frame_end[slot]) begin
        if (case_config[slot] < 0)
          case_config[slot] = line;
        case_crop_y[slot] = int'(frame_store[line + 1][19:8]);
      end
    end
    if (frame_start(slot, 1) >= 0)
      for (int line = frame_start(slot, 1); line < case_frame_end[slot]; line++)
        if (frame_store[line][66]) begin
          case_width[slot] = line - frame_start(slot, 1) + 1;
          break;
        end
    case_frame_base[slot] = (count[2] > 0) ? int'(result_store[case_result_first[slot]][15:0]) - 1 : 0;
  endtask

  // Line of the start of frame `number` (1 first) of a case, or -1.
  function automatic int frame_start(input int slot, input int number);
    int seen;
    seen = 0;
    foreach (start_line[index])
      if (start_case[index] == slot) begin
        seen++;
        if (seen == number)
          return start_line[index];
      end
    return -1;
  endfunction

  function automatic int case_frames(input int slot);
    int seen;
    seen = 0;
    foreach (start_case[index])
      if (start_case[index] == slot)
        seen++;
    return seen;
  endfunction

  // Line of the header of tile packet `number` (1 first) of engine frame `frame` in a case, or -1.
  function automatic int tile_header(input int slot, input int frame, input int number);
    int seen;
    seen = 0;
    for (int line = case_tile_first[slot]; line < case_tile_end[slot]; line++)
      if (!is_control(tile_in_store[line]) && tile_in_store[line][64] && packet_length(tile_in_store[line]) == 513
          && int'(tile_in_store[line][47:32]) == frame) begin
        seen++;
        if (seen == number)
          return line;
      end
    return -1;
  endfunction

  // Beat count at the middle of the window of a frame of a case whose start was beat `start`.
  function automatic int mid_window(input int slot, input int start);
    return start + (case_crop_y[slot] + 32) * case_width[slot] + case_width[slot] / 2;
  endfunction

  // EXPECTED RESULT PACKETS
  int          result_expect[$];   // first word in result_store of each expected packet
  int          frame_base;         // engine frame number before the playing case's first result
  bit          result_started;     // a beat of the next packet has been offered
  bit          result_open;
  int          result_word;
  int          results_done;       // packets of the playing case received or cut
  bit          result_flush;       // core reset: the open packet may close with an abort beat
  int          result_stop_after = -1;
  bit          result_random_ready;
  bit          result_hold_low;
  int          results_total;
  int          result_aborts;
  logic [31:0] result_words_seen[8];

  // FIGURES
  int          max_turnaround = 0;
  int          max_lane_cycles = 0;
  bit          registered = 1'b0;

  // EXPECTED TILE PACKETS
  int          tile_expect_start[$];
  int          tile_expect_length[$];
  int          tile_expect_frame[$];
  bit          tile_expect_blocks[$];  // a later frame of the case waits for it
  int          tile_spare_start[$];    // packets that a fabric reset may have lost
  int          tile_spare_length[$];
  bit          tile_started;
  bit          tile_open;
  int          tile_base;
  int          tile_length;
  int          tile_count;
  bit          tile_flush;
  int          tile_stop_after = -1;
  bit          tile_random_ready;
  bit          tile_hold_low;
  int          tiles_total;
  int          tile_aborts;

  task automatic expect_outputs(input int slot, input bit append);
    int line;
    if (!append) begin
      result_expect.delete();
      tile_expect_start.delete();
      tile_expect_length.delete();
      tile_expect_frame.delete();
      tile_expect_blocks.delete();
      tile_spare_start.delete();
      tile_spare_length.delete();
    end
    for (int word = case_result_first[slot]; word + 8 <= case_result_end[slot]; word += 8)
      result_expect.push_back(word);
    line = case_out_first[slot];
    while (line < case_out_end[slot]) begin
      if (!tile_store[line][64])
        fail($sformatf("line %0d of %s/tile_out.hex should be a header", line - case_out_first[slot] + 1, case_name[slot]));
      tile_expect_start.push_back(line);
      tile_expect_length.push_back(packet_length(tile_store[line]));
      tile_expect_frame.push_back(int'(tile_store[line][47:32]));
      tile_expect_blocks.push_back(1'b1);
      line += packet_length(tile_store[line]);
    end
    frame_base = case_frame_base[slot];
  endtask

  // Expects the tile packet at `first` of the tile input back unchanged, ahead of the other tiles.
  task automatic expect_unchanged(input int first);
    tile_expect_start.push_front(tile_store.size());
    tile_expect_length.push_front(513);
    tile_expect_frame.push_front(int'(tile_in_store[first][47:32]));
    tile_expect_blocks.push_front(1'b0);
    tile_store.push_back({tile_in_store[first][67:50], 1'b0, tile_in_store[first][48:0]});
    for (int line = first + 1; line < first + 513; line++)
      tile_store.push_back(tile_in_store[line]);
  endtask

  // Every expected tile packet of the playing case up to its result `count` has arrived.
  function automatic bit tiles_done_through(input int count);
    foreach (tile_expect_start[index])
      if (tile_expect_blocks[index] && tile_expect_frame[index] <= frame_base + count)
        return 1'b0;
    return 1'b1;
  endfunction

  // BLEND WINDOWS
  // A frame is blended from the moment its result packet is queued until its end packet has
  // been forwarded or a fabric reset, so s_tile_tready may be high only between the first
  // offered word of a result and the acceptance of the end packet that follows.
  int blends_started;
  int blends_ended;
  int tile_ready_outside;       // fabric edges with s_tile_tready high and no frame blended

  // RESET TRACKING
  int pix_own_reset_edges;      // consecutive pixel edges in pixel reset
  int pix_core_reset_edges;     // consecutive pixel edges in core reset
  int pix_up_edges;             // pixel edges with pixel and core both out of reset
  int fab_own_reset_edges;
  int fab_core_reset_edges;
  int fab_after_core_reset;     // fabric edges since the last core reset began
  longint core_cycles;
  real last_progress_ns;

  // FRAME STREAM DRIVER
  line_t frame_queue[$];
  int    frame_source[$];         // line in frame_store, or -1 for a line the bench added
  bit    frame_pending;
  line_t frame_beat;
  int    frame_pending_source;
  int    frame_sent_source = -1;  // line of the last accepted beat
  real   frame_sent_ns;
  int    frame_beats;
  bit    frame_hold;              // the source is in reset
  bit    frame_gaps;
  bit    frame_serialize;         // a frame waits also for the earlier frames' tiles
  bit    frame_gate;              // opens the bench's own wait lines
  real   first_beat_ns = -1.0;

  localparam line_t GATE_LINE = {2'b11, 66'd0};

  function automatic bit frame_control_met(input line_t line);
    int count;
    if (line[66])
      return frame_gate;
    count = int'(line[15:0]);
    if (results_done < count)
      return 1'b0;
    if (frame_serialize && !tiles_done_through(count))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic frame_edge();
    if (s_frame_tvalid && s_frame_tready === 1'b1) begin
      frame_beats++;
      frame_sent_source = frame_pending_source;
      frame_sent_ns = $realtime;
      frame_pending = 1'b0;
      last_progress_ns = $realtime;
      if (first_beat_ns < 0.0)
        first_beat_ns = $realtime;
    end
    if (frame_hold)
      frame_pending = 1'b0;
    if (!frame_pending && !frame_hold) begin
      while (frame_queue.size() > 0 && is_control(frame_queue[0]) && frame_control_met(frame_queue[0])) begin
        void'(frame_queue.pop_front());
        void'(frame_source.pop_front());
      end
      random_frame = mix(random_frame);
      if (frame_queue.size() > 0 && !is_control(frame_queue[0]) && (!frame_gaps || random_frame[3:0] > 4'd4)) begin
        frame_beat = frame_queue.pop_front();
        frame_pending_source = frame_source.pop_front();
        frame_pending = 1'b1;
      end
    end

    // Idle cycles carry noise, which the engine must ignore
    random_frame = mix(random_frame);
    s_frame_tvalid <= frame_pending;
    s_frame_tdata <= frame_pending ? frame_beat[63:0] : {random_frame, mix(random_frame)};
    s_frame_tuser <= frame_pending ? frame_beat[65:64] : random_frame[9:8];
    s_frame_tlast <= frame_pending ? frame_beat[66] : random_frame[10];
  endtask

  // TILE STREAM DRIVER
  line_t tile_queue[$];
  int    tile_source[$];
  bit    tile_pending;
  line_t tile_beat;
  int    tile_pending_source;
  int    tile_sent_source = -1;
  int    tile_beats;
  bit    tile_hold;
  bit    tile_gaps;
  bit    tile_skip_wait;          // the next wait line is passed at once

  task automatic tile_in_edge();
    if (s_tile_tvalid && s_tile_tready === 1'b1) begin
      tile_beats++;
      tile_sent_source = tile_pending_source;
      tile_pending = 1'b0;
      last_progress_ns = $realtime;
    end
    if (tile_hold)
      tile_pending = 1'b0;
    if (!tile_pending && !tile_hold) begin
      while (tile_queue.size() > 0 && is_control(tile_queue[0])
             && (tile_skip_wait || results_done >= int'(tile_queue[0][15:0]))) begin
        void'(tile_queue.pop_front());
        void'(tile_source.pop_front());
        tile_skip_wait = 1'b0;
      end
      random_tile = mix(random_tile);
      if (tile_queue.size() > 0 && !is_control(tile_queue[0]) && (!tile_gaps || random_tile[3:0] > 4'd4)) begin
        tile_beat = tile_queue.pop_front();
        tile_pending_source = tile_source.pop_front();
        tile_pending = 1'b1;
      end
    end
    random_tile = mix(random_tile);
    s_tile_tvalid <= tile_pending;
    s_tile_tdata <= tile_pending ? tile_beat[63:0] : {mix(random_tile), random_tile};
    s_tile_tuser <= tile_pending ? tile_beat[64] : random_tile[7];
    s_tile_tlast <= tile_pending ? tile_beat[65] : random_tile[8];
  endtask

  // RESULT MONITOR
  task automatic result_take(input logic [31:0] data, input logic last);
    int base;
    logic [31:0] expected;
    logic [31:0] mask;

    if (!result_open) begin
      if (result_expect.size() == 0)
        fail($sformatf("unexpected result word %h", data));
      result_open = 1'b1;
      result_word = 0;
    end
    base = result_expect[0];

    // Abort beat after a core reset
    if (result_flush && last && data == 32'h0 && result_word < 7) begin
      void'(result_expect.pop_front());
      result_open = 1'b0;
      result_started = 1'b0;
      result_aborts++;
      $display("result packet aborted after %0d words at %0.3f ns", result_word, $realtime);
      return;
    end

    expected = result_store[base + result_word];
    mask = mask_store[base + result_word];
    if ((data & mask) !== (expected & mask))
      fail($sformatf("result packet of frame %0d, word %0d is %h, expected %h under mask %h",
                     result_store[base][15:0], result_word, data, expected, mask));
    if (last !== (result_word == 7))
      fail($sformatf("result word %0d has tlast %b", result_word, last));
    result_words_seen[result_word] = data;
    result_word++;

    if (result_word == 8) begin
      result_figures(base);
      void'(result_expect.pop_front());
      result_open = 1'b0;
      result_started = 1'b0;
      if (!result_flush)
        results_done++;
      results_total++;
      last_progress_ns = $realtime;
    end
  endtask

  // The figures are free fields, but some values contradict the packet's own counts.
  task automatic result_figures(input int base);
    int turnaround;
    int lane_cycles;
    int iterations;
    int full_iterations;
    turnaround = int'(result_words_seen[6][31:24]);
    lane_cycles = int'(result_words_seen[7][31:16]);
    iterations = int'(result_store[base + 2][19:16]) + int'(result_store[base + 2][23:20]) + int'(result_store[base + 2][27:24]);
    full_iterations = int'(result_store[base + 2][27:24]);
    if (result_store[base][16])
      return;
    registered = 1'b1;
    if (iterations >= 2 && turnaround == 0)
      fail($sformatf("turnaround 0 in a frame of %0d iterations", iterations));
    if (full_iterations != 0 && lane_cycles < 2048)
      fail($sformatf("a full-level iteration of %0d lane cycles is shorter than its samples allow", lane_cycles));
    if (turnaround > TURNAROUND_LIMIT)
      fail($sformatf("frame %0d reports a turnaround of %0d cycles, over %0d", result_store[base][15:0], turnaround, TURNAROUND_LIMIT));
    if (lane_cycles > LANE_CYCLES_LIMIT)
      fail($sformatf("frame %0d reports %0d iteration lane cycles, over %0d", result_store[base][15:0], lane_cycles, LANE_CYCLES_LIMIT));
    if (turnaround > max_turnaround)
      max_turnaround = turnaround;
    if (lane_cycles > max_lane_cycles)
      max_lane_cycles = lane_cycles;
  endtask

  // TILE OUTPUT MONITOR
  task automatic tile_take(input logic [63:0] data, input logic user, input logic last);
    line_t beat;
    line_t expected;
    int found;
    beat = {2'b00, last, user, data};

    if (!tile_open) begin
      if (user !== 1'b1)
        fail($sformatf("m_tile data beat %h without a header", data));
      found = -1;
      if (tile_expect_start.size() > 0 && tile_store[tile_expect_start[0]] === beat) begin
        tile_base = tile_expect_start[0];
        tile_length = tile_expect_length[0];
        void'(tile_expect_start.pop_front());
        void'(tile_expect_length.pop_front());
        void'(tile_expect_frame.pop_front());
        void'(tile_expect_blocks.pop_front());
        found = 0;
      end else begin
        foreach (tile_spare_start[index])
          if (found < 0 && tile_store[tile_spare_start[index]] === beat)
            found = index + 1;
        if (found > 0) begin
          tile_base = tile_spare_start[found - 1];
          tile_length = tile_spare_length[found - 1];
          tile_spare_start.delete(found - 1);
          tile_spare_length.delete(found - 1);
        end
      end
      if (found < 0) begin
        if (tile_expect_start.size() == 0)
          fail($sformatf("unexpected m_tile header %h", data));
        else
          fail($sformatf("m_tile header %h (tlast %b), expected %h (tlast %b)", data, last,
                         tile_store[tile_expect_start[0]][63:0], tile_store[tile_expect_start[0]][65]));
      end
      tile_open = 1'b1;
      tile_count = 0;
    end

    // Abort beat after a core reset
    if (tile_flush && tile_count >= 1 && user && last && data == 64'h0002_0000_0000_0000) begin
      tile_open = 1'b0;
      tile_started = 1'b0;
      tile_aborts++;
      $display("tile packet aborted after %0d beats at %0.3f ns", tile_count, $realtime);
      return;
    end

    expected = tile_store[tile_base + tile_count];
    if (beat !== expected)
      fail($sformatf("m_tile beat %0d of tile (%0d, %0d) of frame %0d is %h (tuser %b tlast %b), expected %h (tuser %b tlast %b)",
                     tile_count, $signed(tile_store[tile_base][15:0]), $signed(tile_store[tile_base][31:16]),
                     tile_store[tile_base][47:32], data, user, last, expected[63:0], expected[64], expected[65]));
    tile_count++;
    if (tile_count == tile_length) begin
      tile_open = 1'b0;
      tile_started = 1'b0;
      tiles_total++;
      last_progress_ns = $realtime;
    end
  endtask

  // OUTPUT HANDSHAKE RULES
  logic        result_prev_valid;
  logic        result_prev_ready;
  logic [32:0] result_prev_beat;
  logic        tile_prev_valid;
  logic        tile_prev_ready;
  logic [65:0] tile_prev_beat;
  bit          fab_prev_in_reset = 1'b1;

  // An offered beat stays, unchanged, until it is accepted. Only a fabric reset may withdraw it.
  task automatic output_rules();
    bit in_reset;
    in_reset = fab_own_reset_edges > 0;
    if (!in_reset && !fab_prev_in_reset) begin
      if (result_prev_valid && !result_prev_ready
          && (m_result_tvalid !== 1'b1 || {m_result_tlast, m_result_tdata} !== result_prev_beat))
        fail($sformatf("m_result beat %h changed or withdrew before it was accepted", result_prev_beat[31:0]));
      if (tile_prev_valid && !tile_prev_ready
          && (m_tile_tvalid !== 1'b1 || {m_tile_tlast, m_tile_tuser, m_tile_tdata} !== tile_prev_beat))
        fail($sformatf("m_tile beat %h changed or withdrew before it was accepted", tile_prev_beat[63:0]));
    end
    result_prev_valid = m_result_tvalid;
    result_prev_ready = m_result_tready;
    result_prev_beat = {m_result_tlast, m_result_tdata};
    tile_prev_valid = m_tile_tvalid;
    tile_prev_ready = m_tile_tready;
    tile_prev_beat = {m_tile_tlast, m_tile_tuser, m_tile_tdata};
    fab_prev_in_reset = in_reset;
  endtask

  // FABRIC CLOCK EDGE
  always @(posedge fab_clk) begin
    fab_own_reset_edges = fab_rst_n ? 0 : fab_own_reset_edges + 1;
    fab_core_reset_edges = core_rst_n ? 0 : fab_core_reset_edges + 1;
    fab_after_core_reset = (fab_core_reset_edges == 1) ? 1 : fab_after_core_reset + 1;
    if (fab_core_reset_edges > 0) begin
      blends_started = 0;
      blends_ended = 0;
    end

    if (checks_on) begin
      if (fab_own_reset_edges > 0) begin
        if (m_result_tvalid !== 1'b0)
          fail("m_result_tvalid is not low in fabric reset");
        if (m_tile_tvalid !== 1'b0)
          fail("m_tile_tvalid is not low in fabric reset");
        if (s_tile_tready !== 1'b0)
          fail("s_tile_tready is not low in fabric reset");
        if (result_open) begin
          void'(result_expect.pop_front());
          if (!result_flush)
            results_done++;
          $display("result packet cut by fabric reset after %0d words", result_word);
        end
        if (tile_open)
          $display("tile packet cut by fabric reset after %0d beats", tile_count);
        result_open = 1'b0;
        result_started = 1'b0;
        tile_open = 1'b0;
        tile_started = 1'b0;
        blends_ended = blends_started;
      end else begin
        if ($isunknown(s_tile_tready))
          fail("s_tile_tready is unknown");
        if (s_tile_tready && fab_core_reset_edges > READY_EDGES)
          fail($sformatf("s_tile_tready is high %0d fabric cycles into a core reset", fab_core_reset_edges));
        if ($isunknown(m_result_tvalid) || $isunknown(m_tile_tvalid))
          fail("an output valid is unknown");
        if (m_result_tvalid && $isunknown({m_result_tlast, m_result_tdata}))
          fail("m_result beat is unknown while valid");
        if (m_tile_tvalid && $isunknown({m_tile_tlast, m_tile_tuser, m_tile_tdata}))
          fail("m_tile beat is unknown while valid");

        // A packet starts when its first beat is offered
        if (m_result_tvalid && !result_started) begin
          if (result_flush && fab_after_core_reset > CROSSING_EDGES)
            fail($sformatf("result packet started %0d fabric cycles after a core reset began", fab_after_core_reset));
          if (result_expect.size() == 0)
            fail($sformatf("unexpected result word %h offered", m_result_tdata));
          result_started = 1'b1;
          blends_started++;
        end
        if (m_tile_tvalid && !tile_started) begin
          if (tile_flush && fab_after_core_reset > CROSSING_EDGES)
            fail($sformatf("tile packet started %0d fabric cycles after a core reset began", fab_after_core_reset));
          if (tile_expect_start.size() == 0 && tile_spare_start.size() == 0)
            fail($sformatf("unexpected m_tile beat %h offered", m_tile_tdata));
          tile_started = 1'b1;
        end

        output_rules();
        if (m_result_tvalid && m_result_tready)
          result_take(m_result_tdata, m_result_tlast);
        if (m_tile_tvalid && m_tile_tready && m_tile_tuser && m_tile_tdata[48] && blends_ended < blends_started)
          blends_ended++;
        if (m_tile_tvalid && m_tile_tready)
          tile_take(m_tile_tdata, m_tile_tuser, m_tile_tlast);

        // Tiles only while a frame is blended
        tile_ready_outside = (s_tile_tready && blends_ended >= blends_started) ? tile_ready_outside + 1 : 0;
        if (tile_ready_outside > BLEND_GRACE_EDGES)
          fail($sformatf("s_tile_tready is high for %0d fabric cycles while no frame is blended", tile_ready_outside));
      end
    end

    tile_in_edge();

    // Ready of the output streams
    random_result = mix(random_result);
    random_tile_out = mix(random_tile_out);
    m_result_tready <= !result_hold_low
                       && !(result_stop_after >= 0 && (result_open ? result_word : 0) >= result_stop_after)
                       && (!result_random_ready || random_result[2:0] > 3'd2);
    m_tile_tready <= !tile_hold_low
                     && !(tile_stop_after >= 0 && (tile_open ? tile_count : 0) >= tile_stop_after)
                     && (!tile_random_ready || random_tile_out[2:0] > 3'd2);
    scan_in <= random_tile_out[15:8];
  end

  // PIXEL CLOCK EDGE
  always @(posedge pix_clk) begin
    pix_own_reset_edges = pix_rst_n ? 0 : pix_own_reset_edges + 1;
    pix_core_reset_edges = core_rst_n ? 0 : pix_core_reset_edges + 1;
    pix_up_edges = (pix_rst_n && core_rst_n) ? pix_up_edges + 1 : 0;

    if (checks_on) begin
      if (pix_own_reset_edges > 0 && s_frame_tready !== 1'b0)
        fail("s_frame_tready is not low in pixel reset");
      if (pix_own_reset_edges == 0 && $isunknown(s_frame_tready))
        fail("s_frame_tready is unknown");
      if (s_frame_tready === 1'b1 && pix_core_reset_edges > READY_EDGES)
        fail($sformatf("s_frame_tready is high %0d pixel cycles into a core reset", pix_core_reset_edges));
      if (pix_up_edges > SETTLE_EDGES && s_frame_tready !== 1'b1)
        fail("s_frame_tready is low outside reset, so the frame stream stalls");
    end

    frame_edge();
  end

  // CORE CLOCK EDGE
  always @(posedge core_clk)
    core_cycles++;

  // WATCHDOG
  always @(posedge fab_clk)
    if (checks_on && $realtime - last_progress_ns > PROGRESS_LIMIT_NS)
      fail($sformatf("watchdog: nothing moved for %0.0f ns; frame beats %0d sent %0d queued, tile beats %0d sent %0d queued, results %0d received %0d expected, tiles %0d expected",
                     PROGRESS_LIMIT_NS, frame_beats, frame_queue.size(), tile_beats, tile_queue.size(),
                     results_done, result_expect.size(), tile_expect_start.size()));

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: the run passed %0.0f ns", RUN_LIMIT_NS));
  end

  // SEQUENCE CONTROL
  task automatic wait_fab(input int cycles);
    repeat (cycles)
      @(posedge fab_clk);
  endtask

  // Queues a case's two input streams from their first lines, behind the stale lines kept.
  task automatic queue_inputs(input int slot, input bit keep_frame, input bit keep_tile);
    if (!keep_frame) begin
      frame_queue.delete();
      frame_source.delete();
    end
    if (!keep_tile) begin
      tile_queue.delete();
      tile_source.delete();
    end
    foreach (frame_source[index])
      frame_source[index] = -1;
    foreach (tile_source[index])
      tile_source[index] = -1;
    for (int line = case_frame_first[slot]; line < case_frame_end[slot]; line++) begin
      frame_queue.push_back(frame_store[line]);
      frame_source.push_back(line);
    end
    for (int line = case_tile_first[slot]; line < case_tile_end[slot]; line++) begin
      tile_queue.push_back(tile_in_store[line]);
      tile_source.push_back(line);
    end
    frame_sent_source = -1;
    tile_sent_source = -1;
    results_done = 0;
  endtask

  task automatic queue_config_first(input int slot);
    if (case_config[slot] < 0)
      fail($sformatf("the case %s holds no configuration packet", case_name[slot]));
    frame_queue.push_front(frame_store[case_config[slot] + 1]);
    frame_source.push_front(-1);
    frame_queue.push_front(frame_store[case_config[slot]]);
    frame_source.push_front(-1);
  endtask

  // Queues the beats of frame `number` of a case as lines of the bench.
  task automatic queue_frame_copy(input int slot, input int number);
    int line;
    line = frame_start(slot, number);
    do begin
      frame_queue.push_back(frame_store[line]);
      frame_source.push_back(-1);
      line++;
    end while (line < case_frame_end[slot] && !is_control(frame_store[line]) && frame_store[line][65:64] == 2'b00);
  endtask

  // Holds the frame stream at the start of frame `number` of a case until frame_gate is set.
  task automatic gate_before_frame(input int slot, input int number);
    int line;
    line = frame_start(slot, number);
    frame_gate = 1'b0;
    foreach (frame_source[index])
      if (frame_source[index] == line) begin
        frame_queue.insert(index, GATE_LINE);
        frame_source.insert(index, -1);
        return;
      end
    fail($sformatf("frame %0d of %s is not queued", number, case_name[slot]));
  endtask

  task automatic wait_at_gate();
    while (!(frame_queue.size() > 0 && frame_queue[0] === GATE_LINE && !frame_pending))
      @(posedge pix_clk);
  endtask

  // Keeps at most `beats` pixel beats of the frame under way and drops the lines behind them.
  task automatic keep_frame_rest(input int beats);
    int keep;
    keep = 0;
    while (keep < frame_queue.size() && keep < beats && !is_control(frame_queue[keep])
           && frame_queue[keep][65:64] == 2'b00)
      keep++;
    while (frame_queue.size() > keep) begin
      void'(frame_queue.pop_back());
      void'(frame_source.pop_back());
    end
  endtask

  // Keeps the rest of the tile packet under way and drops the lines behind it.
  task automatic keep_tile_rest();
    int keep;
    keep = 0;
    while (keep < tile_queue.size() && !is_control(tile_queue[keep]) && tile_queue[keep][64] == 1'b0)
      keep++;
    while (tile_queue.size() > keep) begin
      void'(tile_queue.pop_back());
      void'(tile_source.pop_back());
    end
  endtask

  task automatic wait_sequence_done();
    while (frame_queue.size() > 0 || frame_pending || tile_queue.size() > 0 || tile_pending
           || result_expect.size() > 0 || result_open || tile_expect_start.size() > 0 || tile_open)
      @(posedge fab_clk);
  endtask

  task automatic wait_frame_line(input int line);
    while (frame_sent_source < line)
      @(posedge pix_clk);
  endtask

  task automatic wait_frame_beats(input int count);
    while (frame_beats < count)
      @(posedge pix_clk);
  endtask

  task automatic wait_tile_line(input int line);
    while (tile_sent_source < line)
      @(posedge fab_clk);
  endtask

  task automatic wait_results(input int count);
    while (results_done < count)
      @(posedge fab_clk);
  endtask

  // A short delay off the clock edges, so that a reset never meets an edge exactly.
  task automatic random_offset(input real span_ns);
    random_script = mix(random_script);
    #(0.137 + span_ns * real'(random_script % 1000) / 1000.0);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  // Asserts the chosen resets together for exactly the minimum length. A source whose own
  // domain is reset withdraws its beat.
  real reset_began_ns;

  task automatic pulse_resets(input bit core, input bit pix, input bit fab);
    assert_resets(core, pix, fab);
    release_resets();
  endtask

  task automatic assert_resets(input bit core, input bit pix, input bit fab);
    $display("reset%s%s%s at %0.3f ns", core ? " core" : "", pix ? " pixel" : "", fab ? " fabric" : "", $realtime);
    reset_began_ns = $realtime;
    if (core) begin
      result_flush = 1'b1;
      tile_flush = 1'b1;
    end
    if (pix) begin
      frame_hold = 1'b1;
      pix_rst_n = 1'b0;
    end
    if (fab) begin
      tile_hold = 1'b1;
      fab_rst_n = 1'b0;
    end
    if (core)
      core_rst_n = 1'b0;
  endtask

  // New traffic is queued only here. A port may still take a few beats while a reset crosses
  // to it, and those beats are lost, so a beat the vectors need must not be offered earlier.
  task automatic settle_in_reset();
    #(8.0 * PIX_PERIOD);
  endtask

  task automatic release_resets();
    wait_until_ns(reset_began_ns + reset_min_ns);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    frame_hold = 1'b0;
    tile_hold = 1'b0;
  endtask

  // After a core reset the open packets close, and then the case is expected from its start.
  task automatic close_after_core_reset(input int slot);
    int waited;
    result_hold_low = 1'b0;
    tile_hold_low = 1'b0;
    result_stop_after = -1;
    tile_stop_after = -1;
    waited = 0;
    while ((result_open || result_started || tile_open || tile_started || waited < 40) && waited < FLUSH_EDGES) begin
      @(posedge fab_clk);
      waited++;
    end
    if (result_open || result_started)
      fail($sformatf("result packet left open after a core reset (%0d words)", result_word));
    if (tile_open || tile_started)
      fail($sformatf("tile packet left open after a core reset (%0d beats)", tile_count));
    result_flush = 1'b0;
    tile_flush = 1'b0;
    expect_outputs(slot, 1'b0);
  endtask

  // After a fabric reset in mid-tile, the tiles of frames up to `frame` may have been lost, and
  // the last tile sent is offered again from its header. No frame is blended then, so it
  // waits for the next blend, which returns it unchanged.
  task automatic retry_after_fab_reset(input int frame);
    int index;
    int retry;
    index = 0;
    while (index < tile_expect_start.size()) begin
      if (tile_expect_frame[index] <= frame && tile_expect_blocks[index]) begin
        tile_spare_start.push_back(tile_expect_start[index]);
        tile_spare_length.push_back(tile_expect_length[index]);
        tile_expect_start.delete(index);
        tile_expect_length.delete(index);
        tile_expect_frame.delete(index);
        tile_expect_blocks.delete(index);
      end else begin
        index++;
      end
    end

    retry = -1;
    for (int line = tile_sent_source; line >= 0; line--)
      if (!is_control(tile_in_store[line]) && tile_in_store[line][64] && packet_length(tile_in_store[line]) == 513) begin
        retry = line;
        break;
      end
    tile_queue.delete();
    tile_source.delete();
    if (retry < 0 || packet_length(tile_in_store[retry]) != 513)
      fail("no tile packet was under way at the fabric reset");
    expect_unchanged(retry);
    for (int line = retry; line < retry + 513; line++) begin
      tile_queue.push_back(tile_in_store[line]);
      tile_source.push_back(-1);
    end
  endtask

  // Appends a case to both input streams and to the expected outputs, keeping what is queued.
  task automatic continue_with(input int slot);
    for (int line = case_frame_first[slot]; line < case_frame_end[slot]; line++) begin
      frame_queue.push_back(frame_store[line]);
      frame_source.push_back(line);
    end
    for (int line = case_tile_first[slot]; line < case_tile_end[slot]; line++) begin
      tile_queue.push_back(tile_in_store[line]);
      tile_source.push_back(line);
    end
    results_done = 0;
    expect_outputs(slot, 1'b1);
  endtask

  function automatic bit case_exists(input string name);
    int file;
    file = $fopen({case_dir, "/", name, "/frame.hex"}, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // RUNS
  task automatic run_vectors(input string name);
    load_case(0, name);
    queue_inputs(0, 1'b0, 1'b0);
    expect_outputs(0, 1'b0);
    wait_sequence_done();
  endtask

  // Five frames back to back for the busy window, the idle window, then the last frame of the
  // case as the first traffic after it. Its result and its first tile are each held at the
  // output for a while before ready returns.
  task automatic run_workload();
    int frames;
    load_case(0, "workload");
    frames = case_frames(0);
    queue_inputs(0, 1'b0, 1'b0);
    expect_outputs(0, 1'b0);
    gate_before_frame(0, frames);
    while (results_done < frames - 1 || !tiles_done_through(frames - 1)
           || result_open || result_started || tile_open || tile_started)
      @(posedge fab_clk);
    $display("FIGURE workload_start_ns %0.1f", first_beat_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    $display("step: idle");
    #(IDLE_LEAD_NS);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(IDLE_NS);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    $display("step: frame %0d after the idle window, both outputs stalled", frames);
    result_hold_low = 1'b1;
    tile_hold_low = 1'b1;
    frame_gate = 1'b1;
    while (m_result_tvalid !== 1'b1)
      @(posedge fab_clk);
    #(STALL_NS);
    result_hold_low = 1'b0;
    while (m_tile_tvalid !== 1'b1)
      @(posedge fab_clk);
    #(STALL_NS);
    tile_hold_low = 1'b0;
    wait_sequence_done();
  endtask

  // Each reset alone, in mid-frame and in mid-tile, with an access in the first cycle after it.
  task automatic run_resets_alone();
    int start;
    load_case(0, "resets");
    load_case(1, "resets_after_fab");
    load_case(2, "resets_after_pix");
    if (case_frames(0) < 2 || tile_header(0, 1, 1) < 0 || tile_header(0, 2, 1) < 0 || tile_header(2, 3, 1) < 0)
      fail("the reset cases need two frames with a tile each, and a tile for frame 3 after the pixel reset");
    frame_serialize = 1'b1;
    queue_inputs(0, 1'b0, 1'b0);
    expect_outputs(0, 1'b0);

    // Pixel reset in mid-tile, configuration in the first cycle after it
    $display("step: pixel reset in mid-tile");
    wait_tile_line(tile_header(0, 1, 1) + 200);
    random_offset(FAB_PERIOD);
    assert_resets(1'b0, 1'b1, 1'b0);
    settle_in_reset();
    queue_config_first(0);
    release_resets();

    // Pixel reset while frame 2 waits, its frame start offered in the first cycle after it
    $display("step: pixel reset before a frame start");
    gate_before_frame(0, 2);
    wait_at_gate();
    random_offset(PIX_PERIOD);
    assert_resets(1'b0, 1'b1, 1'b0);
    settle_in_reset();
    frame_gate = 1'b1;
    release_resets();

    // Fabric reset in mid-frame, stale tile beats offered in the first cycle after it, then a tile
    $display("step: fabric reset in mid-frame");
    wait_frame_line(frame_start(0, 2));
    wait_frame_beats(mid_window(0, frame_beats));
    random_offset(FAB_PERIOD);
    assert_resets(1'b0, 1'b0, 1'b1);
    settle_in_reset();
    for (int line = tile_header(0, 1, 1) + 40; line > tile_header(0, 1, 1) + 8; line--) begin
      tile_queue.push_front(tile_in_store[line]);
      tile_source.push_front(-1);
    end
    tile_skip_wait = 1'b1;
    release_resets();

    // Fabric reset while the blended tile of frame 2 leaves, which ends that blend, then the
    // case that follows it
    $display("step: fabric reset in mid-tile");
    while (!(tile_open && tile_count >= 100 && tile_store[tile_base][47:32] == 16'd2))
      @(posedge fab_clk);
    random_offset(FAB_PERIOD);
    retry_after_fab_reset(2);
    continue_with(1);
    pulse_resets(1'b0, 1'b0, 1'b1);
    wait_sequence_done();

    // Core reset in mid-frame, on a copy of frame 1 that never completes
    $display("step: core reset in mid-frame");
    start = frame_beats;
    queue_frame_copy(0, 1);
    wait_frame_beats(mid_window(0, start));
    random_offset(PIX_PERIOD);
    assert_resets(1'b1, 1'b0, 1'b0);
    settle_in_reset();
    keep_frame_rest(case_width[0]);
    queue_inputs(0, 1'b1, 1'b0);
    release_resets();
    close_after_core_reset(0);
    wait_sequence_done();

    // Pixel reset in mid-frame, on a copy that is dropped, then stale beats and the case after it
    $display("step: pixel reset in mid-frame");
    start = frame_beats;
    queue_frame_copy(0, 1);
    wait_frame_beats(mid_window(0, start));
    random_offset(PIX_PERIOD);
    assert_resets(1'b0, 1'b1, 1'b0);
    settle_in_reset();
    keep_frame_rest(2 * case_width[0]);
    queue_inputs(2, 1'b1, 1'b0);
    expect_outputs(2, 1'b0);
    release_resets();

    // Core reset in mid-tile, stale tile beats in the first cycle after it. The frame source
    // waits for the reset to end, so the configuration comes in the first cycle after it.
    $display("step: core reset in mid-tile");
    wait_tile_line(tile_header(2, 3, 1) + 100);
    random_offset(FAB_PERIOD);
    assert_resets(1'b1, 1'b0, 1'b0);
    frame_hold = 1'b1;
    settle_in_reset();
    keep_tile_rest();
    queue_inputs(0, 1'b0, 1'b1);
    release_resets();
    close_after_core_reset(0);
    wait_sequence_done();
  endtask

  // All resets together in mid-frame and mid-tile, then at every phase of the first crossings.
  task automatic run_resets_together();
    real start;
    real step;
    load_case(0, "resets");
    if (tile_header(0, 1, 1) < 0)
      fail("the reset case needs a tile for frame 1");
    frame_serialize = 1'b0;
    queue_inputs(0, 1'b0, 1'b0);
    expect_outputs(0, 1'b0);

    // Frame 2 streams while the tile of frame 1 does
    $display("step: all resets in mid-frame and mid-tile");
    wait_tile_line(tile_header(0, 1, 1) + 150);
    random_offset(PIX_PERIOD);
    assert_resets(1'b1, 1'b1, 1'b1);
    settle_in_reset();
    queue_inputs(0, 1'b0, 1'b0);
    tile_skip_wait = 1'b1;
    release_resets();
    close_after_core_reset(0);

    // Across the crossings of the first beats, each round a little later
    $display("step: all resets across the first crossings");
    step = 0.37 * PIX_PERIOD;
    for (int round = 0; round < sweep_count; round++) begin
      wait_frame_line(case_frame_first[0]);
      start = frame_sent_ns;
      wait_until_ns(start + 0.137 + round * step);
      assert_resets(1'b1, 1'b1, 1'b1);
      settle_in_reset();
      queue_inputs(0, 1'b0, 1'b0);
      tile_skip_wait = round[0];
      release_resets();
      close_after_core_reset(0);
    end
    wait_sequence_done();
  endtask

  // Core resets with an output held: the offered beat stays, then an abort beat closes its packet.
  task automatic run_resets_abort();
    int result_stops[3];
    int tile_stops[3];
    int aborts;
    real start;
    real step;
    load_case(0, "resets");
    if (tile_header(0, 1, 1) < 0)
      fail("the reset case needs a tile for frame 1");
    frame_serialize = 1'b1;
    queue_inputs(0, 1'b0, 1'b0);
    expect_outputs(0, 1'b0);
    result_stops = '{0, 3, 7};
    tile_stops = '{0, 200, 512};

    // Result packets held after 0, 3 and 7 words
    $display("step: core resets with a result word held");
    foreach (result_stops[index]) begin
      result_stop_after = result_stops[index];
      while (!(m_result_tvalid === 1'b1 && (result_open ? result_word : 0) == result_stops[index]))
        @(posedge fab_clk);
      wait_fab(5);
      random_offset(FAB_PERIOD);
      result_hold_low = 1'b1;
      aborts = result_aborts;
      assert_resets(1'b1, 1'b0, 1'b0);
      settle_in_reset();
      queue_inputs(0, 1'b0, 1'b0);
      release_resets();
      wait_fab(50);
      close_after_core_reset(0);
      if (result_stops[index] < 7 && result_aborts != aborts + 1)
        fail($sformatf("no abort beat closed the result packet held after %0d words", result_stops[index]));
      if (result_stops[index] == 7 && result_aborts != aborts)
        fail("a whole result packet was closed by an abort beat");
    end

    // The configuration and frame 1 offered as a core reset begins, while the tail of the last
    // frame still streams and its result waits, each round a little later. Beats taken while
    // the reset crosses are lost, so only the first-frame result is known. A clean core reset
    // follows.
    $display("step: core resets with the next configuration offered as they begin");
    step = 0.37 * PIX_PERIOD;
    for (int round = 0; round < sweep_count; round++) begin
      result_stop_after = 0;
      while (m_result_tvalid !== 1'b1)
        @(posedge fab_clk);
      start = $realtime;
      wait_until_ns(start + 5.0 * FAB_PERIOD + 0.137 + round * step);
      result_hold_low = 1'b1;
      aborts = result_aborts;
      queue_inputs(0, 1'b0, 1'b0);
      assert_resets(1'b1, 1'b0, 1'b0);
      release_resets();
      wait_fab(50);
      close_after_core_reset(0);
      if (result_aborts != aborts + 1)
        fail("no abort beat closed the result packet held at its first word");
      tile_queue.delete();
      tile_source.delete();
      tile_expect_start.delete();
      tile_expect_length.delete();
      tile_expect_frame.delete();
      tile_expect_blocks.delete();
      while (result_expect.size() > 1)
        void'(result_expect.pop_back());
    end
    wait_results(1);
    assert_resets(1'b1, 1'b0, 1'b0);
    settle_in_reset();
    queue_inputs(0, 1'b0, 1'b0);
    release_resets();
    close_after_core_reset(0);

    // Tile packets held at the header, in the middle and at the last beat
    $display("step: core resets with a tile beat held");
    foreach (tile_stops[index]) begin
      wait_results(1);
      tile_stop_after = tile_stops[index];
      while (!(m_tile_tvalid === 1'b1 && (tile_open ? tile_count : 0) == tile_stops[index]))
        @(posedge fab_clk);
      wait_fab(5);
      random_offset(FAB_PERIOD);
      tile_hold_low = 1'b1;
      aborts = tile_aborts;
      assert_resets(1'b1, 1'b0, 1'b0);
      settle_in_reset();
      keep_tile_rest();
      queue_inputs(0, 1'b0, 1'b1);
      release_resets();
      wait_fab(50);
      close_after_core_reset(0);
      if (tile_stops[index] < 512 && tile_aborts != aborts + 1)
        fail($sformatf("no abort beat closed the tile packet held after %0d beats", tile_stops[index]));
      if (tile_stops[index] == 512 && tile_aborts != aborts)
        fail("a whole tile packet was closed by an abort beat");
    end

    $display("step: core resets across the crossing of the configuration beats");
    // Core reset alone across the crossing of the configuration beats, each round a little
    // later. The frame start waits behind a gate of the bench, because a frame start still
    // offered when the reset ends would open a window that the next configuration cuts.
    step = 0.29 * PIX_PERIOD;
    for (int round = 0; round < sweep_count; round++) begin
      queue_inputs(0, 1'b0, 1'b0);
      frame_gate = 1'b0;
      frame_queue.insert(2, GATE_LINE);
      frame_source.insert(2, -1);
      wait_frame_line(case_frame_first[0]);
      start = frame_sent_ns;
      wait_until_ns(start + 0.137 + round * step);
      pulse_resets(1'b1, 1'b0, 1'b0);
      close_after_core_reset(0);
    end

    // The stream waits at the gate, so the case can start again from its configuration
    if (sweep_count > 0)
      queue_inputs(0, 1'b0, 1'b0);
    wait_sequence_done();
  endtask

  // MAIN
  initial begin : main
    real core_phase;
    real pix_phase;
    real fab_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("sweep=%d", sweep_count));
    void'($value$plusargs("period_ns=%f", core_period));
    random_frame = seeded(1);
    random_tile = seeded(2);
    random_result = seeded(3);
    random_tile_out = seeded(4);
    random_script = seeded(5);
    reset_min_ns = 16.0 * PIX_PERIOD;
    if (16.0 * core_period > reset_min_ns)
      reset_min_ns = 16.0 * core_period;
    if (16.0 * FAB_PERIOD > reset_min_ns)
      reset_min_ns = 16.0 * FAB_PERIOD;
    $display("test %s seed %0d, core %0.3f ns, pixel %0.3f ns, fabric %0.3f ns, minimum reset %0.1f ns",
             test_name, seed, core_period, PIX_PERIOD, FAB_PERIOD, reset_min_ns);

    // Clocks start at phases drawn from the seed
    random_script = mix(random_script);
    core_phase = core_period * real'(random_script % 997) / 997.0;
    random_script = mix(random_script);
    pix_phase = PIX_PERIOD * real'(random_script % 997) / 997.0;
    random_script = mix(random_script);
    fab_phase = FAB_PERIOD * real'(random_script % 997) / 997.0;
    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(pix_phase);
        forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #(fab_phase);
        forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
      end
    join_none

    // Opening reset, at the minimum length in the reset runs and twice it in the others
    frame_gaps = (test_name == "backpressure");
    tile_gaps = (test_name == "backpressure");
    result_random_ready = (test_name == "backpressure");
    tile_random_ready = (test_name == "backpressure");
    #(test_name.substr(0, 5) == "resets" ? reset_min_ns : 2.0 * reset_min_ns);
    checks_on = 1'b1;
    last_progress_ns = $realtime;
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    case (test_name)
      "workload":
        run_workload();
      "backpressure":
        run_vectors(case_exists("backpressure") ? "backpressure" : "workload");
      "drop", "config_between", "sweep", "texture", "notiles", "settings":
        run_vectors(test_name);
      "resets_alone":
        run_resets_alone();
      "resets_together":
        run_resets_together();
      "resets_abort":
        run_resets_abort();
      default:
        fail($sformatf("no run is named %s", test_name));
    endcase

    // Nothing more may leave the engine
    #(3000.0);
    if (result_open || tile_open || result_started || tile_started)
      fail("a packet is still open at the end");
    $display("%0d result and %0d tile packets, %0d and %0d aborted, %0d frame and %0d tile beats, %0d core cycles",
             results_total, tiles_total, result_aborts, tile_aborts, frame_beats, tile_beats, core_cycles);
    if (registered) begin
      $display("FIGURE iteration_lane_cycles %0d", max_lane_cycles);
      $display("FIGURE turnaround_cycles %0d", max_turnaround);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
