// Unit testbench of the result stream: eight-word packets, resets and the abort word.
module result_tx_tb;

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
  logic             source_valid = 1'b0;
  logic             res_valid;
  logic             res_ready;
  logic             res_sent;
  logic [7:0][31:0] res_words = '0;
  logic [31:0]      m_result_tdata;
  logic             m_result_tlast;
  logic             m_result_tvalid;
  logic             m_result_tready = 1'b0;

  result_tx dut (
    .core_clk        (core_clk),
    .data_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_sent        (res_sent),
    .res_words       (res_words),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready)
  );

  // A packet can be stopped after its seventh word, as a core that is reset
  // before it offers the eighth.
  bit cut_at_seven = 1'b0;

  assign res_valid = source_valid && !(cut_at_seven && dut.word_index == 3'd7);

  // The write side's view of an empty queue, which the sequencer waits for
  // before it blends.
  logic sent_view;

  assign sent_view = res_sent;

  // BOOKKEEPING
  int errors = 0;
  int words_seen = 0;
  int aborts_seen = 0;
  int packets_seen = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Word k of packet n is {n, k, random}, so order and loss show at the sink.
  function automatic logic [7:0][31:0] make_packet(int packet);
    logic [7:0][31:0] words;
    for (int index = 0; index < 8; index++) begin
      words[index] = {12'(packet), 4'(index), 16'($urandom)};
    end
    return words;
  endfunction

  // CORE SIDE SOURCE
  // The words change as soon as a packet is taken, and hold while it waits.
  logic [7:0][31:0] source_packets [$];
  logic [7:0][31:0] sent_packets [$];
  int               next_packet = 1;
  bit               source_hold = 1'b0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        sent_packets.push_back(source_packets.pop_front());
        source_valid <= 1'b0;
        res_words <= {8{$urandom}};
      end
      if (source_hold) begin
        source_valid <= 1'b0;
      end else if ((!source_valid || res_ready) && source_packets.size() > 0
                   && pick(0, 99) >= 30) begin
        source_valid <= 1'b1;
        res_words <= source_packets[0];
      end
    end
  end

  task automatic queue_packets(int count);
    repeat (count) begin
      source_packets.push_back(make_packet(next_packet));
      next_packet++;
    end
  endtask

  // FABRIC SIDE SINK
  int          ready_percent = 70;
  bit          ready_forced = 1'b0;
  bit          ready_value = 1'b0;
  logic [32:0] sink_words [$];
  logic [32:0] held_word;
  logic        held = 1'b0;
  int          take_budget = -1;   // words left to take, or -1 for the knobs above

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      held <= 1'b0;
      if (m_result_tvalid) begin
        fail("m_result_tvalid during the fabric reset");
      end
    end else begin
      if (held && (!m_result_tvalid || {m_result_tlast, m_result_tdata} !== held_word)) begin
        fail("offered word changed before it was taken");
      end
      held      <= m_result_tvalid && !m_result_tready;
      held_word <= {m_result_tlast, m_result_tdata};
      if (m_result_tvalid && m_result_tready) begin
        sink_words.push_back({m_result_tlast, m_result_tdata});
        words_seen++;
        if (take_budget > 0) begin
          take_budget--;
        end
      end
    end
    if (take_budget >= 0) begin
      m_result_tready <= (take_budget > 0);
    end else begin
      m_result_tready <= ready_forced ? ready_value : (pick(0, 99) < ready_percent);
    end
  end

  // No packet is taken while the fabric side is in reset, once the core can know it
  int fab_reset_age = 0;

  always @(posedge core_clk) begin
    fab_reset_age <= fab_rst_n ? 0 : fab_reset_age + 1;
    if (fab_reset_age > 4 && res_valid && res_ready) begin
      fail("result taken while the fabric side is in reset");
    end
  end

  // While sent_check is set, the write side must not see an empty queue while a
  // word still waits at the port.
  bit sent_check = 1'b0;
  int sent_early = 0;

  always @(posedge core_clk) begin
    if (sent_check && core_rst_n && sent_view && m_result_tvalid) begin
      sent_early++;
    end
  end

  // CHECKS ON THE RECEIVED STREAM
  // Whole packets must match the taken ones in order. A packet cut by a core reset
  // ends with the abort word. Packets lost to a reset are skipped when allowed.
  int word_index = 0;

  bit pad_seen = 1'b0;

  task automatic check_stream(bit allow_loss, string what);
    logic [7:0][31:0] expect_words;
    while (sink_words.size() > 0) begin
      logic [32:0] word;
      word = sink_words.pop_front();
      if (pad_seen) begin
        pad_seen = 1'b0;
        if (word !== {1'b1, 32'd0}) begin
          fail($sformatf("%s: word %h after the abort's first word, expected %h", what, word,
                         {1'b1, 32'd0}));
        end
        aborts_seen++;
        word_index = 0;
        void'(sent_packets.pop_front());
        continue;
      end
      if (word_index == 7 && word === {1'b0, 32'd0}) begin
        pad_seen = 1'b1;
        continue;
      end
      if (word_index > 0 && word_index < 7 && word === {1'b1, 32'd0}) begin
        aborts_seen++;
        word_index = 0;
        void'(sent_packets.pop_front());
        continue;
      end
      if (word_index == 0) begin
        while (allow_loss && sent_packets.size() > 0
               && sent_packets[0][0][31:20] != word[31:20]) begin
          void'(sent_packets.pop_front());
        end
      end
      if (sent_packets.size() == 0) begin
        fail($sformatf("%s: word %h with no packet taken", what, word));
        continue;
      end
      expect_words = sent_packets[0];
      if (word !== {word_index == 7, expect_words[word_index]}) begin
        fail($sformatf("%s: word %h, expected %h", what, word,
                       {word_index == 7, expect_words[word_index]}));
      end
      if (word_index == 7) begin
        word_index = 0;
        packets_seen++;
        void'(sent_packets.pop_front());
      end else begin
        word_index++;
      end
    end
  endtask

  task automatic take_words(int count);
    take_budget = count;
    while (take_budget > 0) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic core_reset_pulse();
    core_rst_port = 1'b0;
    repeat (30) @(posedge fab_clk);
    core_rst_port = 1'b1;
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((source_packets.size() > 0 || res_valid) && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (60) @(posedge fab_clk);
  endtask

  // SCENARIO
  int seed = 1;
  int aborts_before;
  logic [32:0] offered;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
    fab_rst_port  = 1'b1;
    repeat (60) @(posedge fab_clk);

    // Packets with back-pressure: all of them, whole and in order
    sent_check = 1'b1;
    queue_packets(30);
    wait_quiet();
    sent_check = 1'b0;
    check_stream(1'b0, "traffic");
    if (packets_seen != 30 || sent_packets.size() != 0) begin
      fail($sformatf("traffic: %0d packets out, %0d left", packets_seen, sent_packets.size()));
    end
    if (sent_early != 0) begin
      fail($sformatf("traffic: queue read as empty in %0d core cycles with a word offered",
                     sent_early));
    end

    // The write side sees the queue empty only once the eighth word has left
    take_budget = 0;
    queue_packets(1);
    wait_quiet();
    if (sent_view) begin
      fail("queue reads as empty with the whole packet waiting");
    end
    take_words(7);
    repeat (40) @(posedge fab_clk);
    if (!m_result_tvalid || !m_result_tlast) begin
      fail("eighth word not offered");
    end
    if (sent_view) begin
      fail("queue reads as empty with the eighth word offered and not taken");
    end
    take_words(1);
    repeat (8) @(posedge core_clk);
    if (!sent_view) begin
      fail("queue not empty 8 core cycles after the eighth word left");
    end
    check_stream(1'b0, "last word held");

    // Core reset with word 6 offered and held: word 6 leaves, then a zero word
    // without tlast and a zero word with it, nine words in all
    queue_packets(1);
    wait_quiet();
    take_words(6);
    repeat (20) @(posedge fab_clk);
    offered = {m_result_tlast, m_result_tdata};
    if (!m_result_tvalid || offered[19:16] != 4'd6) begin
      fail("word 6 not offered after six words");
    end
    aborts_before = aborts_seen;
    core_reset_pulse();
    repeat (60) @(posedge fab_clk);
    take_budget = -1;
    ready_forced = 1'b0;
    queue_packets(2);
    wait_quiet();
    if (sink_words.size() < 9 || sink_words[6] !== offered || sink_words[7] !== {1'b0, 32'd0}
        || sink_words[8] !== {1'b1, 32'd0}) begin
      fail($sformatf("seven words and a core reset: words 6 to 8 are %h %h %h, expected %h %h %h",
                     sink_words[6], sink_words[7], sink_words[8], offered, {1'b0, 32'd0},
                     {1'b1, 32'd0}));
    end
    check_stream(1'b0, "core reset at word 6 offered");
    if (aborts_seen != aborts_before + 1 || sent_packets.size() != 0 || word_index != 0) begin
      fail("core reset at word 6 offered: packets missing or no abort");
    end

    // Core reset after word 6 was taken and before word 7 was offered: the same
    // two zero words
    ready_forced = 1'b1;
    ready_value  = 1'b0;
    cut_at_seven = 1'b1;
    queue_packets(1);
    wait (dut.word_index == 3'd7);
    repeat (30) @(posedge fab_clk);
    take_budget = 0;
    take_words(7);
    repeat (20) @(posedge fab_clk);
    if (m_result_tvalid) begin
      fail("a word offered after seven with the eighth held back");
    end
    aborts_before = aborts_seen;
    core_rst_port = 1'b0;
    repeat (2) @(posedge fab_clk);
    cut_at_seven = 1'b0;
    sent_packets.push_back(source_packets.pop_front());
    repeat (28) @(posedge fab_clk);
    core_rst_port = 1'b1;
    repeat (60) @(posedge fab_clk);
    take_budget = -1;
    ready_forced = 1'b0;
    queue_packets(2);
    wait_quiet();
    if (sink_words.size() < 9 || sink_words[7] !== {1'b0, 32'd0} || sink_words[8] !== {1'b1, 32'd0}) begin
      fail($sformatf("seven words taken and a core reset: words 7 and 8 are %h %h, expected %h %h",
                     sink_words[7], sink_words[8], {1'b0, 32'd0}, {1'b1, 32'd0}));
    end
    check_stream(1'b0, "core reset after word 6 taken");
    if (aborts_seen != aborts_before + 1 || sent_packets.size() != 0 || word_index != 0) begin
      fail("core reset after word 6 taken: packets missing or no abort");
    end

    // Core reset in mid-packet with tready held low across it
    ready_forced = 1'b1;
    ready_value  = 1'b0;
    queue_packets(1);
    repeat (40) @(posedge fab_clk);
    offered = {m_result_tlast, m_result_tdata};
    aborts_before = aborts_seen;
    core_rst_port = 1'b0;
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
    queue_packets(2);
    repeat (100) @(posedge fab_clk);
    if (!m_result_tvalid || {m_result_tlast, m_result_tdata} !== offered) begin
      fail("offered word not held across the core reset");
    end
    ready_forced = 1'b0;
    wait_quiet();
    if (sink_words.size() < 2 || sink_words[0] !== offered || sink_words[1] !== {1'b1, 32'd0}) begin
      fail("the held word and then the abort word did not follow the core reset");
    end
    check_stream(1'b0, "core reset in a packet");
    if (aborts_seen != aborts_before + 1 || sent_packets.size() != 0 || word_index != 0) begin
      fail("after the core reset: packets missing or no abort");
    end

    // Core reset with the eighth word offered: no abort
    ready_forced = 1'b1;
    ready_value  = 1'b0;
    queue_packets(1);
    repeat (30) @(posedge fab_clk);
    ready_value = 1'b1;
    while (!(m_result_tvalid && m_result_tlast)) begin
      @(posedge fab_clk);
    end
    ready_value = 1'b0;
    @(posedge fab_clk);
    aborts_before = aborts_seen;
    core_rst_port = 1'b0;
    repeat (16) @(posedge fab_clk);
    core_rst_port = 1'b1;
    queue_packets(1);
    repeat (60) @(posedge fab_clk);
    ready_forced = 1'b0;
    wait_quiet();
    check_stream(1'b0, "core reset on the last word");
    if (aborts_seen != aborts_before || sent_packets.size() != 0) begin
      fail("abort word after a complete packet");
    end

    // Fabric reset with packets queued: queued ones are lost, later ones whole
    ready_percent = 20;
    queue_packets(4);
    repeat (pick(10, 60)) @(posedge fab_clk);
    aborts_before = aborts_seen;
    fab_rst_port = 1'b0;
    repeat (16) @(posedge fab_clk);
    fab_rst_port = 1'b1;
    sink_words.delete();
    word_index = 0;
    ready_percent = 70;
    queue_packets(3);
    wait_quiet();
    check_stream(1'b1, "fabric reset");
    if (aborts_seen != aborts_before || sent_packets.size() != 0 || word_index != 0) begin
      fail("stream after the fabric reset is not whole");
    end

    $display("words %0d, packets %0d, aborts %0d", words_seen, packets_seen, aborts_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("result_tx_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL");
    $error("result_tx_tb: watchdog");
    $finish;
  end

endmodule
