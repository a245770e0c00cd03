// Top-level testbench of a fabric reset while a frame's second tile is set up for its blend.
module blend_fab_reset_tb;

  blend_fab_reset_engine #(.LANES(1), .STEP_NS(4.313), .OFFSET_NS(0.2005)) one_lane ();
  blend_fab_reset_engine #(.LANES(3), .STEP_NS(3.907), .OFFSET_NS(1.6005)) three_lanes ();

  initial begin
    wait (one_lane.done && three_lanes.done);
    if (one_lane.misses == 0 && three_lanes.misses == 0) begin
      $display("BENCH PASS: %0d rounds at each lane count, window hit in %0d at one lane and %0d at three lanes",
               one_lane.rounds, one_lane.hits, three_lanes.hits);
    end else begin
      $display("BENCH FAIL: %0d misses at one lane, %0d at three lanes", one_lane.misses, three_lanes.misses);
      $fatal(1, "blend_fab_reset_tb: %0d misses", one_lane.misses + three_lanes.misses);
    end
    $finish;
  end

endmodule

// One engine with its own clocks, sources, checks and sweep of the fabric reset.
module blend_fab_reset_engine #(
  parameter int  LANES     = 1,
  parameter real STEP_NS   = 4.313,     // reset delay added each round
  parameter real OFFSET_NS = 0.2005     // delay of the first round
);

  // Every reset edge is half a picosecond off the grid, because the clock edges all
  // fall on whole picoseconds and a reset on an edge would race it.
  timeunit 1ns;
  timeprecision 100fs;

  // CLOCKS AND WAITS
  localparam realtime CORE_PERIOD      = 8.696ns;
  localparam realtime PIX_PERIOD       = 12.5ns;
  localparam realtime FAB_PERIOD       = 10ns;
  localparam realtime RESET_LENGTH     = 250ns;
  localparam realtime FAB_RESET_LENGTH = 200ns;     // the minimum
  localparam realtime EDGE_OFFSET      = 0.3005ns;
  localparam realtime SWEEP_SPAN       = 60ns;
  localparam realtime TRIGGER_WAIT     = 200us;     // frame 1 and its first tile take under 60 us
  localparam realtime ROUND_WAIT       = 3ms;       // the rest of a round takes under 600 us
  localparam realtime QUIET_WAIT       = 5us;
  localparam int      ROUND_DEFAULT    = 80;
  localparam int      MISSES_SHOWN     = 4;         // miss lines printed in a round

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
  logic        core_rst_n      = 1'b0;
  logic        pix_rst_n       = 1'b0;
  logic        fab_rst_n       = 1'b0;
  logic [63:0] s_frame_tdata   = '0;
  logic [1:0]  s_frame_tuser   = '0;
  logic        s_frame_tlast   = 1'b0;
  logic        s_frame_tvalid  = 1'b0;
  logic        s_frame_tready;
  logic [63:0] s_tile_tdata    = '0;
  logic        s_tile_tuser    = 1'b0;
  logic        s_tile_tlast    = 1'b0;
  logic        s_tile_tvalid   = 1'b0;
  logic        s_tile_tready;
  logic [63:0] m_tile_tdata;
  logic        m_tile_tuser;
  logic        m_tile_tlast;
  logic        m_tile_tvalid;
  logic        m_tile_tready   = 1'b1;
  logic [31:0] m_result_tdata;
  logic        m_result_tlast;
  logic        m_result_tvalid;
  logic        m_result_tready = 1'b1;
  logic [7:0]  scan_out;

  efov #(
    .LANES (LANES)
  ) dut (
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
    .m_tile_tready   (m_tile_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ROUNDS AND MISSES
  int rounds       = ROUND_DEFAULT;
  int round        = 0;
  int misses       = 0;
  int round_misses = 0;
  int hits         = 0;
  bit done         = 1'b0;

  function automatic void miss(input string text);
    misses++;
    round_misses++;
    if (round_misses <= MISSES_SHOWN) begin
      $display("lanes %0d round %0d: miss, %s", LANES, round, text);
    end
  endfunction

  // VECTORS
  // Bit 67 marks a wait line. Below it a frame beat is {tlast, tuser[1:0], tdata} and
  // a tile beat {tlast, tuser, tdata}.
  localparam string FOLDER    = "tests/cases/backpressure";
  localparam int    LINES_MAX = 4096;

  logic [31:0] counts [5];
  logic [67:0] frame_lines [LINES_MAX];
  logic [67:0] tile_lines [LINES_MAX];
  logic [31:0] result_lines [LINES_MAX];
  logic [31:0] mask_lines [LINES_MAX];
  logic [67:0] out_lines [LINES_MAX];
  int          frame_count;
  int          tile_count;
  int          result_count;
  int          out_count;

  int          first_tile_last = -1;   // tile_out.hex line of the tlast of frame 1's first tile
  int          frame_one_end   = -1;   // tile_out.hex line of frame 1's end packet
  int          frame_one_input = -1;   // tile.hex line of frame 1's end packet

  function automatic bit is_header(input logic [67:0] line);
    return !line[67] && line[64];
  endfunction

  function automatic int header_frame(input logic [67:0] line);
    return int'(line[47:32]);
  endfunction

  task automatic load_vectors(output bit ok);
    ok = 1'b1;
    $readmemh({FOLDER, "/counts.hex"}, counts);
    frame_count  = int'(counts[0]);
    tile_count   = int'(counts[1]);
    result_count = int'(counts[2]);

    // The mask and tile output counts are found in either order in counts.hex, so
    // the mask count is taken as the one equal to the result count.
    out_count = (int'(counts[3]) == result_count) ? int'(counts[4]) : int'(counts[3]);
    if (frame_count < 1 || frame_count > LINES_MAX || tile_count < 1 || tile_count > LINES_MAX
        || result_count < 8 || result_count > LINES_MAX || result_count % 8 != 0
        || (int'(counts[3]) != result_count && int'(counts[4]) != result_count)
        || out_count < 1 || out_count > LINES_MAX) begin
      miss($sformatf("counts.hex gives %0d, %0d, %0d, %0d and %0d lines",
                     frame_count, tile_count, result_count, int'(counts[3]), int'(counts[4])));
      ok = 1'b0;
      return;
    end
    $readmemh({FOLDER, "/frame.hex"}, frame_lines, 0, frame_count - 1);
    $readmemh({FOLDER, "/tile.hex"}, tile_lines, 0, tile_count - 1);
    $readmemh({FOLDER, "/result.hex"}, result_lines, 0, result_count - 1);
    $readmemh({FOLDER, "/result_mask.hex"}, mask_lines, 0, result_count - 1);
    $readmemh({FOLDER, "/tile_out.hex"}, out_lines, 0, out_count - 1);

    // Frame 1's packets on both tile streams
    for (int line = 0; line < out_count; line++) begin
      if (is_header(out_lines[line]) && header_frame(out_lines[line]) == 1) begin
        if (!out_lines[line][48] && first_tile_last < 0) begin
          first_tile_last = line;
          while (first_tile_last < out_count && !out_lines[first_tile_last][65]) begin
            first_tile_last++;
          end
        end
        if (out_lines[line][48] && frame_one_end < 0) begin
          frame_one_end = line;
        end
      end
    end
    for (int line = 0; line < tile_count; line++) begin
      if (is_header(tile_lines[line]) && header_frame(tile_lines[line]) == 1 && tile_lines[line][48]
          && frame_one_input < 0) begin
        frame_one_input = line;
      end
    end
    if (first_tile_last < 0 || first_tile_last >= out_count || frame_one_end < first_tile_last
        || frame_one_input < 0) begin
      miss("the vectors hold no tile and end packet of frame 1");
      ok = 1'b0;
    end
  endtask

  // FRAME SOURCE
  // The line on offer stays on the port until it is taken. A wait line holds the
  // stream until that many result packets have been received.
  int results_done = 0;
  int frame_line   = 0;
  bit frame_offer  = 1'b0;
  bit frame_play   = 1'b0;

  always @(posedge pix_clk) begin
    if (s_frame_tvalid && s_frame_tready === 1'b1) begin
      frame_line++;
      frame_offer = 1'b0;
    end
    if (!frame_play) begin
      frame_offer = 1'b0;
    end else if (!frame_offer) begin
      while (frame_line < frame_count && frame_lines[frame_line][67]
             && results_done >= int'(frame_lines[frame_line][15:0])) begin
        frame_line++;
      end
      frame_offer = frame_line < frame_count && !frame_lines[frame_line][67];
    end
    s_frame_tvalid <= frame_offer;
    if (frame_offer) begin
      s_frame_tdata <= frame_lines[frame_line][63:0];
      s_frame_tuser <= frame_lines[frame_line][65:64];
      s_frame_tlast <= frame_lines[frame_line][66];
    end
  end

  // TILE SOURCE AND OUTPUT CHECKS
  int      tile_line    = 0;
  bit      tile_offer   = 1'b0;
  bit      tile_play    = 1'b0;
  int      result_word  = 0;
  int      tile_next    = 0;        // tile_out.hex line of the next m_tile beat
  bit      trigger_on   = 1'b0;
  bit      trigger_seen = 1'b0;

  always @(posedge fab_clk) begin
    // Tile input
    if (s_tile_tvalid && s_tile_tready === 1'b1) begin
      tile_line++;
      tile_offer = 1'b0;
    end
    if (!tile_play) begin
      tile_offer = 1'b0;
    end else if (!tile_offer) begin
      while (tile_line < tile_count && tile_lines[tile_line][67]
             && results_done >= int'(tile_lines[tile_line][15:0])) begin
        tile_line++;
      end
      tile_offer = tile_line < tile_count && !tile_lines[tile_line][67];
    end
    s_tile_tvalid <= tile_offer;
    if (tile_offer) begin
      s_tile_tdata <= tile_lines[tile_line][63:0];
      s_tile_tuser <= tile_lines[tile_line][64];
      s_tile_tlast <= tile_lines[tile_line][65];
    end

    // Result words
    if (m_result_tvalid === 1'b1 && m_result_tready) begin
      if (fab_rst_n !== 1'b1) begin
        miss("result word taken while the fabric is in reset");
      end
      if (results_done * 8 >= result_count) begin
        miss($sformatf("result word %08h after the %0d expected packets", m_result_tdata, result_count / 8));
      end else begin
        check_word(results_done * 8 + result_word);
      end
      if (m_result_tlast !== (result_word == 7)) begin
        miss($sformatf("result %0d word %0d with tlast %b", results_done + 1, result_word, m_result_tlast));
      end
      result_word++;
      if (result_word == 8) begin
        result_word = 0;
        results_done++;
      end
    end

    // Tile output
    if (m_tile_tvalid === 1'b1 && m_tile_tready) begin
      if (fab_rst_n !== 1'b1) begin
        miss("m_tile beat taken while the fabric is in reset");
      end
      if (tile_next >= out_count) begin
        miss($sformatf("m_tile beat %h (tuser %b, tlast %b) after every expected beat",
                       m_tile_tdata, m_tile_tuser, m_tile_tlast));
      end else if ({m_tile_tlast, m_tile_tuser, m_tile_tdata} !== out_lines[tile_next][65:0]) begin
        miss($sformatf("m_tile beat for tile_out.hex line %0d is %h (tuser %b, tlast %b), expected %h (tuser %b, tlast %b)",
                       tile_next + 1, m_tile_tdata, m_tile_tuser, m_tile_tlast,
                       out_lines[tile_next][63:0], out_lines[tile_next][64], out_lines[tile_next][65]));
      end
      if (trigger_on && tile_next == first_tile_last) begin
        trigger_seen = 1'b1;
        trigger_on   = 1'b0;
      end
      tile_next++;
    end
  end

  function automatic void check_word(input int index);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = result_lines[index];
    mask     = mask_lines[index];
    if (((m_result_tdata ^ expected) & mask) !== 32'd0) begin
      miss($sformatf("result %0d word %0d is %08h, expected %08h in mask %08h",
                     index / 8 + 1, index % 8, m_result_tdata, expected, mask));
    end
  endfunction

  // WINDOW PROBE
  // Abort during the setup of slot 1's blend pass, or on the edge that starts it
  bit probe_on  = 1'b0;
  bit probe_hit = 1'b0;

  always @(posedge core_clk) begin
    if (probe_on && dut.u_tile_blend.abort === 1'b1 && dut.u_tile_blend.proc_slot === 1'b1
        && ((dut.u_warp_agen.state == 2'd1 && dut.u_warp_agen.blend === 1'b1)
            || dut.u_tile_blend.blend_start === 1'b1)) begin
      probe_hit = 1'b1;
    end
  end

  // RESETS AND WAITS
  task automatic wait_off_edge();
    @(posedge fab_clk);
    #(EDGE_OFFSET);
  endtask

  task automatic reset_all();
    wait_off_edge();
    frame_play     = 1'b0;
    tile_play      = 1'b0;
    frame_offer    = 1'b0;
    tile_offer     = 1'b0;
    s_frame_tvalid = 1'b0;
    s_tile_tvalid  = 1'b0;
    core_rst_n     = 1'b0;
    pix_rst_n      = 1'b0;
    fab_rst_n      = 1'b0;
    #(RESET_LENGTH);
    results_done = 0;
    result_word  = 0;
    frame_line   = 0;
    tile_line    = 0;
    tile_next    = 0;
    trigger_on   = 1'b1;
    trigger_seen = 1'b0;
    probe_hit    = 1'b0;
    core_rst_n   = 1'b1;
    pix_rst_n    = 1'b1;
    fab_rst_n    = 1'b1;
  endtask

  // Frame 1's blend is cut here. Its remaining tile input and expected output go, and
  // an output packet that is open is abandoned, since no abort beat goes to a fabric
  // that is itself reset.
  task automatic fabric_reset(output int beats_out);
    tile_play     = 1'b0;
    tile_offer    = 1'b0;
    s_tile_tvalid = 1'b0;
    fab_rst_n     = 1'b0;
    if (tile_line <= frame_one_input) begin
      tile_line = frame_one_input + 1;
    end
    beats_out = tile_next - first_tile_last - 1;
    if (tile_next <= frame_one_end) begin
      tile_next = frame_one_end + 1;
    end
    #(FAB_RESET_LENGTH);
    fab_rst_n = 1'b1;
    tile_play = 1'b1;
  endtask

  task automatic wait_trigger(output bit ok);
    fork
      wait (trigger_seen);
      #(TRIGGER_WAIT);
    join_any
    disable fork;
    ok = trigger_seen;
  endtask

  function automatic bit round_complete();
    return results_done * 8 == result_count && result_word == 0 && tile_next == out_count
           && frame_line == frame_count && tile_line == tile_count;
  endfunction

  // Polled on the falling edge, after the checks of the rising edge, so that the round
  // ends at the same time in any simulator.
  task automatic wait_complete(output bit ok);
    realtime deadline;
    deadline = $realtime + ROUND_WAIT;
    while (!round_complete() && $realtime < deadline) begin
      @(negedge fab_clk);
    end
    ok = round_complete();
  endtask

  function automatic string progress();
    return $sformatf("%0d of %0d results, %0d of %0d m_tile beats, %0d of %0d frame and %0d of %0d tile lines",
                     results_done, result_count / 8, tile_next, out_count,
                     frame_line, frame_count, tile_line, tile_count);
  endfunction

  // ROUNDS
  task automatic play_round(input realtime delay);
    bit    ok;
    int    beats_out;
    string window;

    reset_all();
    frame_play = 1'b1;
    tile_play  = 1'b1;
    wait_trigger(ok);
    if (!ok) begin
      miss({$sformatf("frame 1's first tile not returned in %0.0f us, ", TRIGGER_WAIT / 1us), progress()});
      return;
    end

    #(delay);
    probe_on = 1'b1;
    fabric_reset(beats_out);
    wait_complete(ok);
    probe_on = 1'b0;
    if (!ok) begin
      miss({$sformatf("round not complete %0.0f us after the fabric reset, ", ROUND_WAIT / 1us), progress()});
    end
    #(QUIET_WAIT);
    if (ok && !round_complete()) begin
      miss({"output after the end, ", progress()});
    end

    window = probe_hit ? "hit" : "no hit";
    if (probe_hit) begin
      hits++;
    end
    $display("lanes %0d round %0d: d %0.4f ns, %s, %0d of 513 beats of the second tile taken before the reset",
             LANES, round, delay, window, beats_out);
  endtask

  initial begin
    bit      ok;
    realtime delay;

    void'($value$plusargs("rounds=%d", rounds));
    load_vectors(ok);
    if (ok) begin
      for (round = 0; round < rounds; round++) begin
        round_misses = 0;
        delay = OFFSET_NS + (round * STEP_NS - SWEEP_SPAN * $floor(round * STEP_NS / SWEEP_SPAN));
        play_round(delay);
      end
      if (hits == 0) begin
        misses++;
        $display("lanes %0d: miss, no round reached the window", LANES);
      end
    end
    $display("lanes %0d done: rounds %0d, hits %0d, misses %0d", LANES, rounds, hits, misses);
    done = 1'b1;
  end

endmodule
