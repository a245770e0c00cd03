// Top-level testbench of four port rules: short frames, early tiles, result aborts and pixel resets.
module port_rules_tb;

  // CLOCKS
  // Each clock at its rated frequency, with the core period rounded to whole picoseconds.
  localparam realtime CORE_PERIOD   = 8.696ns;
  localparam realtime PIX_PERIOD    = 12.5ns;
  localparam realtime FAB_PERIOD    = 10ns;
  localparam realtime RESET_LENGTH  = 250ns;    // above the minimum of 200 ns
  localparam realtime RESULT_WAIT   = 400us;    // a frame and a registration of one full-level iteration, with margin
  localparam realtime TILE_WAIT     = 100us;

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

  // PIXEL DATA
  // Every frame that completes shows the same scene, so registration finds no motion.
  localparam int unsigned SCENE = 32'h1F2E_3D4C;
  localparam int unsigned NOISE = 32'h5A69_7887;

  function automatic int unsigned mix(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [63:0] pixels(input int unsigned seed, input int unsigned index);
    int unsigned value;
    value = mix(seed ^ (index * 32'h9E37_79B9) ^ 32'h1234_5677);
    value = mix(value == 0 ? 32'd1 : value);
    return {value, mix(value)};
  endfunction

  // FRAME SOURCE
  // A beat is {tlast, tuser, tdata}. The source keeps an offered beat until it is
  // taken, and withdraws it only while the bench holds it for a pixel reset.
  typedef logic [66:0] frame_beat_t;

  frame_beat_t frame_queue[$];
  frame_beat_t frame_beat      = '0;
  bit          frame_pending   = 1'b0;
  bit          frame_hold      = 1'b0;
  int          frame_taken     = 0;
  int unsigned noise_index     = 0;

  // Ready watch
  bit          frame_watch     = 1'b0;
  int          stall_beat      = -1;     // beats taken before the first low edge
  int          stall_edges     = 0;
  realtime     stall_time      = 0;

  always @(posedge pix_clk) begin
    if (frame_watch && s_frame_tready !== 1'b1) begin
      if (stall_beat < 0) begin
        stall_beat = frame_taken;
        stall_time = $realtime;
      end
      stall_edges++;
    end

    if (s_frame_tvalid && s_frame_tready === 1'b1) begin
      frame_taken++;
      frame_pending = 1'b0;
    end
    if (frame_hold) begin
      frame_pending = 1'b0;
    end
    if (!frame_pending && !frame_hold && frame_queue.size() > 0) begin
      frame_beat    = frame_queue.pop_front();
      frame_pending = 1'b1;
    end

    s_frame_tvalid <= frame_pending;
    s_frame_tdata  <= frame_beat[63:0];
    s_frame_tuser  <= frame_beat[65:64];
    s_frame_tlast  <= frame_beat[66];
  end

  task automatic queue_beat(input logic last, input logic [1:0] user, input logic [63:0] data);
    frame_queue.push_back({last, user, data});
  endtask

  // Iteration counts as given, every other field at its reset value, crop 0, 0
  task automatic queue_config(input logic [3:0] quarter, input logic [3:0] half, input logic [3:0] full);
    logic [63:0] first;
    first = '0;
    first[3:0]   = quarter;
    first[7:4]   = half;
    first[11:8]  = full;
    first[19:12] = 8'd8;
    first[27:20] = 8'd8;
    first[32:28] = 5'd12;
    first[35:33] = 3'd3;
    queue_beat(1'b0, 2'b11, first);
    queue_beat(1'b1, 2'b10, 64'd0);
  endtask

  // The window is the whole frame: 64 lines of 16 words. A cut frame stops after
  // `lines` whole lines and `words` more beats.
  task automatic queue_frame(input int unsigned seed, input int lines, input int words);
    int index;
    index = 0;
    for (int line = 0; line < lines; line++) begin
      for (int word = 0; word < 16; word++) begin
        queue_beat(word == 15, (index == 0) ? 2'b01 : 2'b00, pixels(seed, index));
        index++;
      end
    end
    for (int word = 0; word < words; word++) begin
      queue_beat(1'b0, (index == 0) ? 2'b01 : 2'b00, pixels(seed, index));
      index++;
    end
  endtask

  task automatic queue_short_frame(input int beats, input logic last);
    for (int beat = 0; beat < beats; beat++) begin
      noise_index++;
      queue_beat(last && beat == beats - 1, (beat == 0) ? 2'b01 : 2'b00, pixels(NOISE, noise_index));
    end
  endtask

  // TILE SOURCE
  // A beat is {tlast, tuser, tdata}. Tags mark the beats of one tile packet, so the
  // bench knows when its first beat was taken.
  localparam int TAG_NONE  = 0;
  localparam int TAG_EARLY = 1;   // tile of a frame whose result has not left
  localparam int TAG_OTHER = 2;
  localparam int TAGS      = 3;

  typedef logic [65:0] tile_beat_t;

  tile_beat_t tile_queue[$];
  int         tile_tag_queue[$];
  tile_beat_t tile_beat     = '0;
  int         tile_beat_tag = TAG_NONE;
  bit         tile_pending  = 1'b0;
  bit         tile_hold     = 1'b0;
  int         tag_taken[TAGS];
  longint     tag_first_edge[TAGS];

  function automatic logic [63:0] tile_header(input int frame, input int tile_x, input int tile_y, input bit end_packet);
    logic [63:0] header;
    header        = '0;
    header[15:0]  = 16'(tile_x);
    header[31:16] = 16'(tile_y);
    header[47:32] = 16'(frame);
    header[48]    = end_packet;
    return header;
  endfunction

  // A new tile is cleared to 0, as the fabric must send it
  task automatic queue_tile(input int frame, input int tile_x, input int tile_y, input int tag);
    tile_queue.push_back({1'b0, 1'b1, tile_header(frame, tile_x, tile_y, 1'b0)});
    tile_tag_queue.push_back(tag);
    for (int beat = 0; beat < 512; beat++) begin
      tile_queue.push_back({beat == 511, 1'b0, 64'd0});
      tile_tag_queue.push_back(tag);
    end
  endtask

  task automatic queue_end(input int frame);
    tile_queue.push_back({1'b1, 1'b1, tile_header(frame, 0, 0, 1'b1)});
    tile_tag_queue.push_back(TAG_NONE);
  endtask

  // RESULT AND TILE OUTPUT LOGS
  // Every result word taken is kept with the fabric edge that took it, and every
  // m_tile packet with its header, length and the edge of its header.
  longint      fab_edge = 0;
  logic [31:0] word_log[$];
  bit          last_log[$];
  longint      word_edge[$];
  int          packet_start[$];
  int          packets_done = 0;
  int          open_words   = 0;
  longint      offer_edge[$];        // edge at which each packet's first word was seen offered
  bit          offer_open   = 1'b0;

  bit          result_hold  = 1'b0;
  int          stop_after   = -1;    // ready falls once this many words of a packet are taken
  int          trigger_words = -1;   // words of packet trigger_packet after which trigger_fired is set
  int          trigger_packet = 0;
  bit          trigger_fired = 1'b0;

  logic [63:0] out_header[$];
  bit          out_header_last[$];
  int          out_beats[$];
  longint      out_edge[$];
  int          tiles_done = 0;
  bit          out_open   = 1'b0;

  always @(posedge fab_clk) begin
    fab_edge++;

    // Tile input
    if (s_tile_tvalid && s_tile_tready === 1'b1) begin
      if (tag_taken[tile_beat_tag] == 0) begin
        tag_first_edge[tile_beat_tag] = fab_edge;
      end
      tag_taken[tile_beat_tag]++;
      tile_pending = 1'b0;
    end
    if (tile_hold) begin
      tile_pending = 1'b0;
    end
    if (!tile_pending && !tile_hold && tile_queue.size() > 0) begin
      tile_beat     = tile_queue.pop_front();
      tile_beat_tag = tile_tag_queue.pop_front();
      tile_pending  = 1'b1;
    end
    s_tile_tvalid <= tile_pending;
    s_tile_tdata  <= tile_beat[63:0];
    s_tile_tuser  <= tile_beat[64];
    s_tile_tlast  <= tile_beat[65];

    // Result output
    if (m_result_tvalid === 1'b1 && !offer_open) begin
      offer_edge.push_back(fab_edge);
      offer_open = 1'b1;
    end
    if (m_result_tvalid === 1'b1 && m_result_tready) begin
      if (open_words == 0) begin
        packet_start.push_back(word_log.size());
      end
      word_log.push_back(m_result_tdata);
      last_log.push_back(m_result_tlast);
      word_edge.push_back(fab_edge);
      open_words++;
      if (m_result_tlast) begin
        packets_done++;
        open_words = 0;
        offer_open = 1'b0;
      end
    end
    if (trigger_words >= 0 && packets_done == trigger_packet && open_words == trigger_words) begin
      trigger_fired = 1'b1;
      trigger_words = -1;
    end
    m_result_tready <= !result_hold && !(stop_after >= 0 && open_words >= stop_after);

    // Tile output
    if (m_tile_tvalid === 1'b1 && m_tile_tready) begin
      if (!out_open) begin
        out_header.push_back(m_tile_tdata);
        out_header_last.push_back(m_tile_tlast);
        out_beats.push_back(0);
        out_edge.push_back(fab_edge);
        out_open = 1'b1;
      end
      out_beats[out_beats.size() - 1]++;
      if (m_tile_tlast) begin
        tiles_done++;
        out_open = 1'b0;
      end
    end
  end

  function automatic logic [31:0] result_word(input int packet, input int word);
    return word_log[packet_start[packet] + word];
  endfunction

  // Words of a packet up to and including its tlast, or all words taken if none has it
  function automatic int packet_length(input int packet);
    int index;
    index = packet_start[packet];
    while (index < word_log.size()) begin
      if (last_log[index]) begin
        return index - packet_start[packet] + 1;
      end
      index++;
    end
    return word_log.size() - packet_start[packet];
  endfunction

  // Joins with a separator. Each piece is a string variable, because a ?: between
  // literals of unequal length is padded to a vector in some simulators.
  function automatic string joined(input string head, input string separator, input string tail);
    if (head.len() == 0) begin
      return tail;
    end
    return {head, separator, tail};
  endfunction

  function automatic string packet_tail(input int packet, input int first);
    string text;
    string word_text;
    text = "";
    for (int word = first; word < packet_length(packet); word++) begin
      word_text = $sformatf("%0d:%08h", word, result_word(packet, word));
      if (last_log[packet_start[packet] + word]) begin
        word_text = {word_text, "(tlast)"};
      end
      text = joined(text, " ", word_text);
    end
    return text;
  endfunction

  // Distance in fabric cycles from a reference edge, with its side
  function automatic string edge_distance(input longint at, input longint reference);
    if (at > reference) begin
      return $sformatf("%0d fabric cycles after", at - reference);
    end
    return $sformatf("%0d fabric cycles before", reference - at);
  endfunction

  // RESETS AND WAITS
  task automatic clear_logs();
    word_log.delete();
    last_log.delete();
    word_edge.delete();
    packet_start.delete();
    offer_edge.delete();
    packets_done = 0;
    open_words   = 0;
    offer_open   = 1'b0;
    out_header.delete();
    out_header_last.delete();
    out_beats.delete();
    out_edge.delete();
    tiles_done = 0;
    out_open   = 1'b0;
    foreach (tag_taken[tag]) begin
      tag_taken[tag]      = 0;
      tag_first_edge[tag] = -1;
    end
    frame_taken = 0;
    stall_beat  = -1;
    stall_edges = 0;
  endtask

  // All three resets together, then the frame port must come up
  task automatic reset_all(output bit ok);
    frame_watch   = 1'b0;
    frame_hold    = 1'b1;
    tile_hold     = 1'b1;
    #0.3ns;
    core_rst_n    = 1'b0;
    pix_rst_n     = 1'b0;
    fab_rst_n     = 1'b0;
    frame_queue.delete();
    tile_queue.delete();
    tile_tag_queue.delete();
    result_hold   = 1'b0;
    stop_after    = -1;
    trigger_words = -1;
    trigger_fired = 1'b0;
    #(RESET_LENGTH);
    clear_logs();
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    fab_rst_n  = 1'b1;
    frame_hold = 1'b0;
    tile_hold  = 1'b0;
    wait_frame_ready(ok);
    frame_watch = ok;
  endtask

  task automatic wait_frame_ready(output bit ok);
    int edges;
    edges = 0;
    while (s_frame_tready !== 1'b1 && edges < 400) begin
      @(posedge pix_clk);
      edges++;
    end
    ok = (s_frame_tready === 1'b1);
  endtask

  task automatic wait_packets(input int count, input realtime limit, output bit ok);
    realtime deadline;
    deadline = $realtime + limit;
    while (packets_done < count && $realtime < deadline) begin
      @(posedge fab_clk);
    end
    ok = (packets_done >= count);
  endtask

  task automatic wait_tiles(input int count, input realtime limit, output bit ok);
    realtime deadline;
    deadline = $realtime + limit;
    while (tiles_done < count && $realtime < deadline) begin
      @(posedge fab_clk);
    end
    ok = (tiles_done >= count);
  endtask

  task automatic wait_frames_sent(input realtime limit, output bit ok);
    realtime deadline;
    deadline = $realtime + limit;
    while ((frame_queue.size() > 0 || frame_pending) && $realtime < deadline) begin
      @(posedge pix_clk);
    end
    ok = (frame_queue.size() == 0 && !frame_pending);
  endtask

  // REPORTS
  string selected = "";
  int    cases_run = 0;
  int    failures  = 0;

  function automatic bit chosen(input string name);
    if (selected.len() == 0) begin
      return 1'b1;
    end
    if (selected.len() > name.len()) begin
      return 1'b0;
    end
    return name.substr(0, selected.len() - 1) == selected;
  endfunction

  function automatic string verdict(input bit pass);
    if (pass) begin
      return "PASS";
    end
    return "FAIL";
  endfunction

  task automatic report(input string name, input bit pass, input string text);
    cases_run++;
    if (!pass) begin
      failures++;
    end
    $display("case %s: %s, %s (at %0.1f us)", name, verdict(pass), text, $realtime / 1000.0);
  endtask

  // Where the first low edge fell: in the burst of short frames, or in the frame after it
  function automatic string ready_text(input int burst_first, input int burst_beats);
    string place;
    if (stall_beat < 0) begin
      return $sformatf("s_frame_tready high at every pixel edge, %0d beats taken", frame_taken);
    end
    if (stall_beat < burst_first) begin
      place = $sformatf("before the burst, after %0d beats", stall_beat);
    end else if (stall_beat < burst_first + burst_beats) begin
      place = $sformatf("at beat %0d of the %0d-beat burst", stall_beat - burst_first + 1, burst_beats);
    end else begin
      place = $sformatf("at beat %0d of the complete frame after the %0d-beat burst", stall_beat - burst_first - burst_beats + 1, burst_beats);
    end
    return $sformatf("s_frame_tready low %s (%0d beats taken, %0.2f us), low at %0d pixel edges",
                     place, stall_beat, stall_time / 1000.0, stall_edges);
  endfunction

  // CASE 1: SHORT FRAMES BACK TO BACK
  // A configuration packet, `count` frames of `beats` beats each with no tlast, then
  // a complete frame. With `after_window` a complete frame and one malformed
  // one-beat frame come first, and the drop count is read from the second result.
  task automatic run_short_frames(input string name, input int count, input int beats, input bit after_window);
    bit ok;
    int burst_first;
    int burst_beats;
    int packet;
    int expected;
    int drops;

    reset_all(ok);
    if (!ok) begin
      report(name, 1'b0, "s_frame_tready did not rise after reset");
      return;
    end

    queue_config(4'd0, 4'd0, 4'd1);
    burst_first = 2;
    burst_beats = count * beats;
    expected    = count;
    packet      = 0;
    if (after_window) begin
      queue_frame(SCENE, 64, 0);
      queue_short_frame(1, 1'b1);
      burst_first = 2 + 1024;
      burst_beats = count * beats + 1;
      expected    = count + 1;
      packet      = 1;
    end
    for (int frame = 0; frame < count; frame++) begin
      queue_short_frame(beats, 1'b0);
    end
    queue_frame(SCENE, 64, 0);

    // Frame 1's blend must end before the second complete frame can be registered
    if (after_window) begin
      wait_packets(1, RESULT_WAIT, ok);
      if (ok) begin
        queue_end(1);
      end
    end
    wait_packets(packet + 1, RESULT_WAIT, ok);
    frame_watch = 1'b0;
    if (!ok) begin
      report(name, 1'b0, {ready_text(burst_first, burst_beats), $sformatf(", no result %0d", packet + 1)});
      return;
    end
    drops = int'(result_word(packet, 7) & 32'hFFFF);
    report(name, stall_beat < 0 && drops == expected,
           {ready_text(burst_first, burst_beats), $sformatf(", drop count %0d, expected %0d", drops, expected)});
  endtask

  // Reset, configuration, frame 1 and its result taken, so frame 1 is blended
  task automatic first_frame(input string name, output bit ok);
    reset_all(ok);
    if (!ok) begin
      report(name, 1'b0, "s_frame_tready did not rise after reset");
      return;
    end
    queue_config(4'd0, 4'd0, 4'd1);
    queue_frame(SCENE, 64, 0);
    wait_packets(1, RESULT_WAIT, ok);
    if (!ok) begin
      report(name, 1'b0, "no result for frame 1");
    end
  endtask

  // Judges a tile of frame 2 against the edge that took result 2's last word
  function automatic string early_tile_text(input int taken_early, output bit pass);
    longint result_end;
    int     tile;
    string  text;
    result_end = word_edge[packet_start[1] + 7];
    tile = -1;
    foreach (out_header[index]) begin
      if (out_header[index][47:32] == 16'd2 && !out_header[index][48] && tile < 0) begin
        tile = index;
      end
    end
    pass = (taken_early == 0) && tag_taken[TAG_EARLY] > 0 && tag_first_edge[TAG_EARLY] > result_end;
    if (tag_taken[TAG_EARLY] == 0) begin
      return "tile of frame 2 never taken";
    end
    text = $sformatf("%0d tile beats taken before result 2 left (%0d of 8 words taken then), first tile beat %s result word 7",
                     taken_early, count_words_before(1, tag_first_edge[TAG_EARLY]),
                     edge_distance(tag_first_edge[TAG_EARLY], result_end));
    if (tile < 0) begin
      pass = 1'b0;
      text = {text, ", tile of frame 2 not returned"};
    end else begin
      if (out_edge[tile] <= result_end || out_beats[tile] != 513) begin
        pass = 1'b0;
      end
      text = {text, $sformatf(", tile returned with %0d beats, its header %s result word 7",
                              out_beats[tile], edge_distance(out_edge[tile], result_end))};
    end
    return text;
  endfunction

  function automatic int count_words_before(input int packet, input longint edge_limit);
    int count;
    count = 0;
    for (int word = 0; word < 8; word++) begin
      if (packet_start[packet] + word < word_edge.size() && word_edge[packet_start[packet] + word] < edge_limit) begin
        count++;
      end
    end
    return count;
  endfunction

  // CASE 2A: A TILE SENT AHEAD WHILE THE RESULT IS HELD
  task automatic run_tile_ahead(input string name);
    bit      ok;
    bit      pass;
    int      taken_early;
    int      returned_early;
    realtime deadline;
    string   text;

    first_frame(name, ok);
    if (!ok) return;
    queue_end(1);
    wait_tiles(1, TILE_WAIT, ok);
    if (!ok) begin
      report(name, 1'b0, "end packet of frame 1 not returned");
      return;
    end

    // Result 2 held from its first word
    result_hold = 1'b1;
    queue_tile(2, 0, 0, TAG_EARLY);
    queue_frame(SCENE, 64, 0);
    deadline = $realtime + RESULT_WAIT;
    while (offer_edge.size() < 2 && $realtime < deadline) begin
      @(posedge fab_clk);
    end
    if (offer_edge.size() < 2) begin
      report(name, 1'b0, $sformatf("result 2 not offered, %0d tile beats taken", tag_taken[TAG_EARLY]));
      return;
    end
    #6us;
    taken_early    = tag_taken[TAG_EARLY];
    returned_early = tiles_done - 1;
    result_hold    = 1'b0;

    wait_packets(2, 10us, ok);
    if (ok) begin
      wait_tiles(2, TILE_WAIT, ok);
    end
    if (!ok) begin
      report(name, 1'b0, $sformatf("%0d tile beats taken while result 2 was held, then result or tile missing (results %0d, m_tile packets %0d)",
                                   taken_early, packets_done, tiles_done));
      return;
    end
    queue_end(2);
    wait_tiles(3, TILE_WAIT, ok);
    text = early_tile_text(taken_early, pass);
    if (returned_early > 0) begin
      text = {text, $sformatf(", %0d m_tile packet returned while the result was held", returned_early)};
    end
    if (!ok) begin
      pass = 1'b0;
      text = {text, ", end packet of frame 2 not returned"};
    end
    report(name, pass, text);
  endtask

  // CASE 2B: A TILE RIGHT BEHIND THE END PACKET
  task automatic run_tile_behind_end(input string name, input bit behind_tile);
    bit    ok;
    bit    pass;
    int    taken_early;
    int    returned;
    string text;

    first_frame(name, ok);
    if (!ok) return;

    // Frame 1 is blended, frame 2 is not sent yet
    if (behind_tile) begin
      queue_tile(1, 0, 0, TAG_OTHER);
    end
    queue_end(1);
    queue_tile(2, 0, 0, TAG_EARLY);
    returned = behind_tile ? 2 : 1;
    wait_tiles(returned, TILE_WAIT, ok);
    if (!ok) begin
      report(name, 1'b0, $sformatf("frame 1's packets not returned (%0d of %0d)", tiles_done, returned));
      return;
    end
    #2us;
    taken_early = tag_taken[TAG_EARLY];

    queue_frame(SCENE, 64, 0);
    wait_packets(2, RESULT_WAIT, ok);
    if (ok) begin
      wait_tiles(returned + 1, TILE_WAIT, ok);
    end
    if (!ok) begin
      report(name, 1'b0, $sformatf("%0d beats of the tile of frame 2 taken before frame 2 was sent, then result or tile missing (results %0d, m_tile packets %0d)",
                                   taken_early, packets_done, tiles_done));
      return;
    end
    queue_end(2);
    wait_tiles(returned + 2, TILE_WAIT, ok);
    text = {$sformatf("%0d beats taken before frame 2 was sent; ", taken_early), early_tile_text(taken_early, pass)};
    if (!ok) begin
      pass = 1'b0;
      text = {text, ", end packet of frame 2 not returned"};
    end
    report(name, pass, text);
  endtask

  // CASE 3: RESULT ABORT AFTER SEVEN WORDS
  // After seven words the abort is two zero words, tlast on the second only. A
  // packet of exactly eight words must be a whole result, and with a full-level
  // iteration its word 7 is never 0.
  function automatic bit seven_word_abort(input int packet);
    int start;
    start = packet_start[packet];
    return packet_length(packet) == 9 && result_word(packet, 7) == 32'd0 && !last_log[start + 7]
           && result_word(packet, 8) == 32'd0 && last_log[start + 8];
  endfunction

  // Frame 1 and its end packet, then frame 2 registered, with result 2 not yet out
  task automatic two_frames(input string name, output bit ok);
    first_frame(name, ok);
    if (!ok) return;
    queue_end(1);
    queue_frame(SCENE, 64, 0);
  endtask

  // Core reset alone, `shift` after the edge that the caller waited for
  task automatic pulse_core_reset(input realtime shift, input realtime length);
    #(shift);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // 3A: word 6 offered and held through a core reset
  task automatic run_abort_held(input string name);
    bit      ok;
    realtime deadline;
    int      length;
    string   text;

    two_frames(name, ok);
    if (!ok) return;
    stop_after = 6;
    deadline = $realtime + RESULT_WAIT;
    while (!(packets_done == 1 && open_words == 6 && m_result_tvalid === 1'b1) && $realtime < deadline) begin
      @(posedge fab_clk);
    end
    if (!(packets_done == 1 && open_words == 6)) begin
      report(name, 1'b0, "result 2 did not reach word 6");
      return;
    end
    repeat (5) @(posedge fab_clk);
    pulse_core_reset(0.3ns, 300ns);
    repeat (5) @(posedge fab_clk);
    stop_after = -1;
    #2us;

    length = packet_length(1);
    text = $sformatf("packet of %0d words, words from 6: %s", length, packet_tail(1, 6));
    if (word_log.size() > packet_start[1] + length) begin
      text = {text, $sformatf(", %0d more words", word_log.size() - packet_start[1] - length)};
    end
    if (length == 8 && result_word(1, 7) == 32'd0 && last_log[packet_start[1] + 7]) begin
      text = {text, ", reads as a complete result"};
    end
    text = {text, "; expected 9 words ending 0 (tlast 0), 0 (tlast 1)"};
    report(name, seven_word_abort(1) && word_log.size() == packet_start[1] + 9, text);
  endtask

  // 3B: ready stays high and the core reset is placed so that word 6 is taken and
  // word 7 is not offered. The reset goes in `shift` after the edge that takes
  // `trigger` words, and moves by a word a round towards the seven-word cut, by half
  // a word more when it turns back.
  task automatic run_abort_taken(input string name);
    bit      ok;
    realtime deadline;
    realtime shift;
    int      trigger;
    int      step;
    int      length;
    string   text;
    string   rounds;

    trigger = 4;
    step    = 0;
    shift   = 0.3ns;
    rounds  = "";
    for (int round = 0; round < 6; round++) begin
      two_frames(name, ok);
      if (!ok) return;
      trigger_packet = 1;
      trigger_words  = trigger;
      trigger_fired  = 1'b0;
      deadline = $realtime + RESULT_WAIT;
      while (!trigger_fired && packets_done < 2 && $realtime < deadline) begin
        @(posedge fab_clk);
      end
      if (!trigger_fired) begin
        report(name, 1'b0, "result 2 passed the trigger unseen");
        return;
      end
      pulse_core_reset(shift, 300ns);
      #2us;

      length = packet_length(1);
      text = $sformatf("reset %0.1f ns after word %0d was taken: packet of %0d words, words from 6: %s",
                       shift, trigger - 1, length, (length > 6) ? packet_tail(1, 6) : packet_tail(1, 0));
      rounds = joined(rounds, "; ", text);
      if (seven_word_abort(1)) begin
        report(name, 1'b1, rounds);
        return;
      end
      if (length == 8 && result_word(1, 7) == 32'd0 && last_log[packet_start[1] + 7]) begin
        report(name, 1'b0, {rounds, ", reads as a complete result; expected 9 words ending 0 (tlast 0), 0 (tlast 1)"});
        return;
      end
      if (length == 8) begin
        if (step > 0) shift += 5ns;
        step = -1;
      end else if (length < 8 && result_word(1, length - 1) == 32'd0 && last_log[packet_start[1] + length - 1]) begin
        if (step < 0) shift += 5ns;
        step = 1;
      end else begin
        report(name, 1'b0, {rounds, ", neither a result nor an aborted packet"});
        return;
      end
      if (shift >= FAB_PERIOD) begin
        shift -= FAB_PERIOD;
        trigger++;
      end
      trigger += step;
    end
    report(name, 1'b0, {rounds, ", never cut after seven words"});
  endtask

  // CASE 4: PIXEL RESET DURING A CAPTURE
  // 4A: frame 1 blended with its end packet held back, four captures cut by pixel resets
  task automatic run_cut_in_blend(input string name);
    bit ok;
    int drops;

    first_frame(name, ok);
    if (!ok) return;
    frame_watch = 1'b0;
    for (int cut = 0; cut < 4; cut++) begin
      queue_frame(NOISE + cut, 16, 6);
      wait_frames_sent(20us, ok);
      if (!ok) begin
        report(name, 1'b0, $sformatf("cut frame %0d not taken", cut + 1));
        return;
      end
      #1us;
      frame_hold = 1'b1;
      #0.3ns;
      pix_rst_n = 1'b0;
      #200ns;
      pix_rst_n  = 1'b1;
      frame_hold = 1'b0;
      wait_frame_ready(ok);
      if (!ok) begin
        report(name, 1'b0, $sformatf("s_frame_tready did not rise after pixel reset %0d", cut + 1));
        return;
      end
    end

    queue_end(1);
    wait_tiles(1, TILE_WAIT, ok);
    queue_frame(SCENE, 64, 0);
    wait_packets(2, RESULT_WAIT, ok);
    if (!ok) begin
      report(name, 1'b0, "no result for frame 2");
      return;
    end
    drops = int'(result_word(1, 7) & 32'hFFFF);
    report(name, drops == 4, $sformatf("drop count %0d after 4 cut captures, expected 4", drops));
  endtask

  // 4B: a fabric reset and, `lag` later, a pixel reset in a capture after a core
  // reset; a negative lag puts the pixel reset first. Both last at least 250 ns.
  task automatic cut_with_fabric(input string name, input realtime lag, output int drops);
    bit ok;

    drops = -1;
    reset_all(ok);
    if (!ok) return;
    frame_watch = 1'b0;
    queue_config(4'd0, 4'd0, 4'd1);
    queue_frame(NOISE, 3, 0);
    wait_frames_sent(20us, ok);
    if (!ok) return;
    #1us;
    #0.3ns;
    if (lag >= 0) begin
      tile_hold = 1'b1;
      fab_rst_n = 1'b0;
      #(lag);
      frame_hold = 1'b1;
      pix_rst_n  = 1'b0;
    end else begin
      frame_hold = 1'b1;
      pix_rst_n  = 1'b0;
      #(-lag);
      tile_hold = 1'b1;
      fab_rst_n = 1'b0;
    end
    #250ns;
    fab_rst_n  = 1'b1;
    pix_rst_n  = 1'b1;
    frame_hold = 1'b0;
    tile_hold  = 1'b0;
    wait_frame_ready(ok);
    if (!ok) return;

    queue_frame(SCENE, 64, 0);
    wait_packets(1, RESULT_WAIT, ok);
    if (!ok) return;
    drops = int'(result_word(0, 7) & 32'hFFFF);
  endtask

  task automatic run_cut_with_fabric(input string name);
    realtime lags[4];
    int      drops;
    bit      pass;
    string   text;

    lags = '{0ns, 50ns, 100ns, -50ns};
    pass = 1'b1;
    text = "";
    foreach (lags[index]) begin
      cut_with_fabric(name, lags[index], drops);
      if (drops != 1) begin
        pass = 1'b0;
      end
      text = joined(text, ", ", $sformatf("pixel reset %0.0f ns after the fabric reset: drop count %0d", lags[index], drops));
    end
    report(name, pass, {text, ", expected 1 each (-1: no result)"});
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("case=%s", selected)) begin
      selected = selected.toupper();
    end

    if (chosen("1A")) run_short_frames("1A", 24, 1, 1'b0);
    if (chosen("1B")) run_short_frames("1B", 50, 2, 1'b0);
    if (chosen("1C")) run_short_frames("1C", 4, 1, 1'b1);
    if (chosen("2A")) run_tile_ahead("2A");
    if (chosen("2B")) run_tile_behind_end("2B", 1'b0);
    if (chosen("2C")) run_tile_behind_end("2C", 1'b1);
    if (chosen("3A")) run_abort_held("3A");
    if (chosen("3B")) run_abort_taken("3B");
    if (chosen("4A")) run_cut_in_blend("4A");
    if (chosen("4B")) run_cut_with_fabric("4B");

    if (cases_run == 0) begin
      $fatal(1, "port_rules_tb: no case is named %s", selected);
    end else if (failures > 0) begin
      $fatal(1, "port_rules_tb: %0d of %0d cases FAIL", failures, cases_run);
    end else begin
      $display("port_rules_tb: all %0d cases PASS", cases_run);
    end
    $finish;
  end

endmodule
