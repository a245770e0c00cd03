// Testbench of the frame path: port, FIFO, configuration, pyramid builder and frame banks.
module pyr_build_tb;

  import efov_pkg::*;

  localparam int FRAMES    = 24;
  localparam int MAX_LINES = 112;
  localparam int MAX_WORDS = 64;

  // CLOCKS AND RESETS

  logic pix_clk      = 1'b0;
  logic core_clk     = 1'b0;
  logic pix_rst_raw  = 1'b0;
  logic core_rst_raw = 1'b0;
  logic pix_rst_n;
  logic core_rst_n;

  always #6.25ns pix_clk = ~pix_clk;
  always #4.3475ns core_clk = ~core_clk;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (pix_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  logic ready_rst_n;

  reset_sync u_ready_reset (
    .clk       (pix_clk),
    .rst_n_in  (core_rst_raw & pix_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (ready_rst_n)
  );

  // UNITS UNDER TEST

  logic [63:0]      s_tdata  = '0;
  logic [1:0]       s_tuser  = '0;
  logic             s_tlast  = 1'b0;
  logic             s_tvalid = 1'b0;
  logic             s_tready;
  logic             fr_valid;
  logic             fr_ready;
  logic [63:0]      fr_data;
  logic [1:0]       fr_user;
  logic             fr_last;
  logic             pix_in_reset;
  cfg_t             cfg_active;
  logic             cap_allow = 1'b1;
  logic             cap_set;
  logic             cap_start;
  logic             cap_done;
  logic             cap_fail;
  logic             cap_drop;
  logic             cap_active;
  logic             bank_set;
  logic [3:0]       pb_en;
  logic [3:0]       pb_en_next;
  logic [3:0]       pb_we;
  logic [3:0][8:0]  pb_addr;
  logic [3:0][63:0] pb_wdata;
  logic [3:0][63:0] pb_rdata;
  logic             pyr_idle;
  logic [7:0]       lf_en = '0;
  logic [7:0]       lf_open = '0;       // banks announced to the tap gates
  logic             pix_gate_enable;
  logic             pix_gated_clk;

  // The skid and FIFO words run on a gated clock, as at the top.
  clock_gate u_pix_gate (
    .clk     (pix_clk),
    .enable  (pix_gate_enable),
    .scan_en (1'b0),
    .gclk    (pix_gated_clk)
  );
  logic [7:0][8:0]  lf_addr = '0;
  logic [7:0][63:0] lf_rdata;

  // PYRAMID CLOCK
  // The builder and the configuration run on a gated copy of the core clock,
  // opened by the sequencer's rule, while the outcome counters below run on the
  // open core clock, as the sequencer's counters do while a blend holds its gate.

  logic       pyr_clk_en;
  logic       pyr_clk;
  logic       pyr_need;
  logic [4:0] pyr_hold;
  logic       pyr_fr_valid;
  logic       pyr_fr_ready;

  assign pyr_need = fr_valid | pix_in_reset | ~pyr_idle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pyr_hold   <= 5'd31;
      pyr_clk_en <= 1'b1;
    end else begin
      pyr_hold   <= pyr_need ? 5'd31 : pyr_hold - 5'(pyr_hold != 5'd0);
      pyr_clk_en <= pyr_need | (pyr_hold != 5'd0);
    end
  end

  clock_gate u_pyr_gate (
    .clk     (core_clk),
    .enable  (pyr_clk_en),
    .scan_en (1'b0),
    .gclk    (pyr_clk)
  );

  assign pyr_fr_valid = fr_valid & pyr_clk_en;
  assign fr_ready     = pyr_fr_ready & pyr_clk_en;

  frame_rx u_rx (
    .pix_clk        (pix_clk),
    .pix_gated_clk  (pix_gated_clk),
    .pix_rst_n      (pix_rst_n),
    .ready_rst_n    (ready_rst_n),
    .s_frame_tdata  (s_tdata),
    .s_frame_tuser  (s_tuser),
    .s_frame_tlast  (s_tlast),
    .s_frame_tvalid (s_tvalid),
    .s_frame_tready (s_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_data        (fr_data),
    .fr_user        (fr_user),
    .fr_last        (fr_last),
    .pix_in_reset   (pix_in_reset),
    .gate_enable    (pix_gate_enable)
  );

  cfg_regs u_cfg (
    .clk        (pyr_clk),
    .rst_n      (core_rst_n),
    .beat       (fr_valid & fr_ready),
    .data       (fr_data),
    .user       (fr_user),
    .last       (fr_last),
    .cfg_active (cfg_active)
  );

  pyr_build u_pyr (
    .clk          (pyr_clk),
    .rst_n        (core_rst_n),
    .fr_valid     (pyr_fr_valid),
    .fr_ready     (pyr_fr_ready),
    .fr_data      (fr_data),
    .fr_user      (fr_user),
    .fr_last      (fr_last),
    .pix_in_reset (pix_in_reset),
    .cfg_active   (cfg_active),
    .cap_allow    (cap_allow),
    .cap_set      (cap_set),
    .cap_start    (cap_start),
    .cap_done     (cap_done),
    .cap_fail     (cap_fail),
    .cap_drop     (cap_drop),
    .cap_active   (cap_active),
    .bank_set     (bank_set),
    .pb_en        (pb_en),
    .pb_en_next   (pb_en_next),
    .pb_we        (pb_we),
    .pb_addr      (pb_addr),
    .pb_wdata     (pb_wdata),
    .pb_rdata     (pb_rdata),
    .idle         (pyr_idle)
  );

  frame_banks u_banks (
    .clk        (core_clk),
    .read_clk   (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .cap_active (cap_active),
    .cap_set    (bank_set),
    .pb_en      (pb_en),
    .pb_en_next (pb_en_next),
    .pb_we      (pb_we),
    .pb_addr    (pb_addr),
    .pb_wdata   (pb_wdata),
    .pb_rdata   (pb_rdata),
    .lf_en      (lf_en),
    .lf_en_next (lf_open),
    .lf_addr    (lf_addr),
    .lf_rdata   (lf_rdata)
  );

  // SET BOOKKEEPING
  // A stand-in for the sequencer: the newest set toggles when a capture completes.

  logic newest;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      newest <= 1'b1;
    end else if (cap_done) begin
      newest <= cap_set;
    end
  end

  assign cap_set = ~newest;

  int errors = 0;

  // FRAME IMAGES

  logic [63:0] image [FRAMES][MAX_LINES][MAX_WORDS];
  int          image_crop_x [FRAMES];
  int          image_crop_y [FRAMES];
  int          images = 0;

  function automatic int full_pixel(int f, int x, int y);
    logic [63:0] w;
    w = image[f][image_crop_y[f] + y][image_crop_x[f] + x / 8];
    return int'(w[8 * (x % 8) +: 8]);
  endfunction

  function automatic int half_pixel(int f, int x, int y);
    return (full_pixel(f, 2 * x, 2 * y) + full_pixel(f, 2 * x + 1, 2 * y)
          + full_pixel(f, 2 * x, 2 * y + 1) + full_pixel(f, 2 * x + 1, 2 * y + 1) + 2) / 4;
  endfunction

  function automatic int quarter_pixel(int f, int x, int y);
    return (half_pixel(f, 2 * x, 2 * y) + half_pixel(f, 2 * x + 1, 2 * y)
          + half_pixel(f, 2 * x, 2 * y + 1) + half_pixel(f, 2 * x + 1, 2 * y + 1) + 2) / 4;
  endfunction

  // Expected word of bank kind 0 full_even, 1 full_odd, 2 pyr_even, 3 pyr_odd
  function automatic logic [63:0] expected_word(int f, int kind, int address);
    logic [63:0] w;
    int parity;
    parity = kind % 2;
    for (int j = 0; j < 8; j++) begin
      if (kind < 2) begin
        w[8 * j +: 8] = 8'(full_pixel(f, 8 * (address % 16) + j, 2 * (address / 16) + parity));
      end else if (address < 128) begin
        w[8 * j +: 8] = 8'(half_pixel(f, 8 * (address % 8) + j, 2 * (address / 8) + parity));
      end else begin
        w[8 * j +: 8] = 8'(quarter_pixel(f, 8 * ((address - 128) % 4) + j, 2 * ((address - 128) / 4) + parity));
      end
    end
    return w;
  endfunction

  // STREAM DRIVER

  logic [66:0] beats [$];                 // {tlast, tuser, tdata}
  int          gap_percent = 0;
  bit          stall_check = 1'b0;
  int          stalls = 0;

  always @(posedge pix_clk) begin
    if (stall_check && s_tvalid && !s_tready) begin
      stalls++;
    end
    if (!s_tvalid || s_tready) begin
      if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
        {s_tlast, s_tuser, s_tdata} <= beats.pop_front();
        s_tvalid <= 1'b1;
      end else begin
        s_tvalid <= 1'b0;
      end
    end
  end

  task automatic wait_sent();
    while (beats.size() > 0 || s_tvalid) begin
      @(posedge pix_clk);
    end
    repeat (80) @(posedge core_clk);
  endtask

  task automatic queue_beat(input logic [1:0] user, input logic last, input logic [63:0] data);
    beats.push_back({last, user, data});
  endtask

  // Frame of the given size, its window at the crop given, with an optional short line
  task automatic queue_frame(input int width, input int lines, input int crop_x, input int crop_y,
                             input int short_line, input int short_words);
    int f;
    int words;
    f = images;
    images++;
    image_crop_x[f] = crop_x;
    image_crop_y[f] = crop_y;
    for (int line = 0; line < lines; line++) begin
      words = (line == short_line) ? short_words : width;
      for (int w = 0; w < words; w++) begin
        image[f][line][w] = {$urandom, $urandom};
        queue_beat((line == 0 && w == 0) ? 2'b01 : 2'b00, w == words - 1, image[f][line][w]);
      end
    end
  endtask

  function automatic logic [63:0] config_first(int iterations, int conv_t, int conv_theta,
                                               int singular, int feather);
    logic [63:0] d;
    d = {$urandom, $urandom};
    d[11:0]  = 12'(iterations);
    d[19:12] = 8'(conv_t);
    d[27:20] = 8'(conv_theta);
    d[32:28] = 5'(singular);
    d[35:33] = 3'(feather);
    return d;
  endfunction

  function automatic logic [63:0] config_second(int crop_x, int crop_y);
    logic [63:0] d;
    d = {$urandom, $urandom};
    d[7:0]  = 8'(crop_x);
    d[19:8] = 12'(crop_y);
    return d;
  endfunction

  // OUTCOME COUNTS

  int starts = 0;
  int dones  = 0;
  int fails  = 0;
  int drops  = 0;
  int expect_starts = 0;
  int expect_dones  = 0;
  int expect_fails  = 0;
  int expect_drops  = 0;
  int checked_words = 0;
  int expected_images [$];               // image of each capture expected to complete

  int held_cycles = 0;
  int longest_hold = 0;

  always @(posedge core_clk) begin
    if (fr_valid && !fr_ready) begin
      held_cycles = held_cycles + 1;
      if (held_cycles > longest_hold) begin
        longest_hold = held_cycles;
      end
    end else begin
      held_cycles = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      starts <= starts + int'(cap_start);
      dones  <= dones + int'(cap_done);
      fails  <= fails + int'(cap_fail);
      drops  <= drops + int'(cap_drop);
    end
  end

  // FIRST WRITE OF A CAPTURE
  // With the crop at zero a start beat without tlast is the window's first word,
  // and its full-resolution write must follow in the next cycle, whatever
  // capture that start ends.

  logic        first_write_due = 1'b0;
  logic [63:0] first_word;
  int          first_writes = 0;
  int          first_writes_missed = 0;

  always @(posedge core_clk) begin
    if (first_write_due) begin
      if (pb_en[0] && pb_we[0] && pb_addr[0] == 9'd0 && pb_wdata[0] == first_word) begin
        first_writes++;
      end else begin
        first_writes_missed++;
      end
    end
    first_write_due <= core_rst_n && cap_start && !fr_last
                       && cfg_active.crop_x == 8'd0 && cfg_active.crop_y == 12'd0;
    first_word      <= fr_data;
  end

  // BANK CHECK
  // Each completed capture is read back through the fetch ports, the four banks
  // of its set side by side, before the set can be written again.

  always @(posedge core_clk) begin
    if (core_rst_n && cap_done) begin
      if (expected_images.size() == 0) begin
        $error("capture completed with none expected");
        errors++;
      end else begin
        fork
          check_set(expected_images.pop_front(), int'(cap_set));
        join_none
      end
    end
  end

  task automatic check_set(input int f, input int set);
    int size [4] = '{512, 512, 160, 160};
    lf_open[4 * set +: 4] = 4'hf;
    @(negedge core_clk);
    for (int i = 0; i < 514; i++) begin
      @(negedge core_clk);
      for (int k = 0; k < 4; k++) begin
        if (i >= 2 && i - 2 < size[k]) begin
          if (lf_rdata[4 * set + k] !== expected_word(f, k, i - 2)) begin
            $error("frame %0d set %0d bank %0d word %0d: %h, expected %h", f, set, k, i - 2,
                   lf_rdata[4 * set + k], expected_word(f, k, i - 2));
            errors++;
          end
          checked_words++;
        end
        lf_en[4 * set + k]   = i < size[k];
        lf_addr[4 * set + k] = 9'(i);
      end
    end
    @(negedge core_clk);
    lf_en = '0;
    lf_open = '0;
  endtask

  task automatic expect_config(input cfg_t value, input string what);
    if (cfg_active !== value) begin
      $error("%s: configuration %h, expected %h", what, cfg_active, value);
      errors++;
    end
  endtask

  // Outcomes of a stretch of the stream, each capture that ends without
  // completing counted once as the sequencer counts it (fail plus drop)
  int mark_dones;
  int mark_ends;

  task automatic mark_outcomes();
    mark_dones  = dones;
    mark_ends   = fails + drops;
  endtask

  task automatic expect_outcomes(input string what, input int frames, input int completed);
    int ended;
    ended = fails + drops - mark_ends;
    if (dones - mark_dones != completed || ended != frames - completed) begin
      $error("%s: %0d captures completed and %0d counted as dropped, expected %0d and %0d",
             what, dones - mark_dones, ended, completed, frames - completed);
      errors++;
    end
  endtask

  task automatic expect_no_stall(input string what);
    if (stalls != 0) begin
      $error("%s: frame stream stalled %0d cycles", what, stalls);
      errors++;
    end
    stalls = 0;
  endtask

  task automatic pulse_reset(input bit core);
    repeat ($urandom_range(200)) @(posedge pix_clk);
    #(1ps * $urandom_range(12000));
    if (core) begin
      core_rst_raw = 1'b0;
    end else begin
      pix_rst_raw = 1'b0;
    end
    #(200ns + 1ps * $urandom_range(100000));
    core_rst_raw = 1'b1;
    pix_rst_raw  = 1'b1;
  endtask

  // SEQUENCE

  initial begin
    int seed;
    int cx;
    int cy;
    cfg_t cfg;
    logic [63:0] first;
    logic [63:0] second;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    #300ns;
    pix_rst_raw  = 1'b1;
    core_rst_raw = 1'b1;
    repeat (40) @(posedge pix_clk);
    expect_config(CFG_RESET, "after reset");

    // Configuration, then a frame with random gaps
    cx = $urandom_range(40);
    cy = $urandom_range(40);
    first  = config_first($urandom, $urandom, $urandom, $urandom, 7);
    second = config_second(cx, cy);
    queue_beat(2'b11, 1'b0, first);
    queue_beat(2'b10, 1'b1, second);
    gap_percent = 30;
    wait_sent();
    cfg = '{crop_y: 12'(cy), crop_x: 8'(cx), feather_log2: 3'd4, singular_log2: first[32:28],
            conv_theta: first[27:20], conv_t: first[19:12], iter_full: first[11:8],
            iter_half: first[7:4], iter_quarter: first[3:0]};
    expect_config(cfg, "first packet");
    expected_images.push_back(images);
    queue_frame(cx + 16 + $urandom_range(8), cy + 64 + $urandom_range(8), cx, cy, -1, 0);
    expect_starts++;
    expect_dones++;
    wait_sent();

    // Two frames back to back, each ending with its window, without gaps
    gap_percent = 0;
    stall_check = 1'b1;
    for (int i = 0; i < 6; i++) begin
      expected_images.push_back(images);
      queue_frame(cx + 16, cy + 64, cx, cy, -1, 0);
    end
    expect_starts += 6;
    expect_dones += 6;
    wait_sent();
    stall_check = 1'b0;
    if (stalls != 0) begin
      $error("frame stream stalled %0d cycles", stalls);
      errors++;
    end

    // New crop, a dropped window and a complete one
    gap_percent = 20;
    cx = $urandom_range(40);
    cy = $urandom_range(40);
    queue_beat(2'b11, 1'b0, config_first(16'h0444, 8, 8, 12, 3));
    queue_beat(2'b10, 1'b1, config_second(cx, cy));
    wait_sent();
    cap_allow = 1'b0;
    queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
    expect_drops++;
    wait_sent();
    cap_allow = 1'b1;
    expected_images.push_back(images);
    queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
    expect_starts++;
    expect_dones++;
    wait_sent();

    // Truncated frame, a configuration start inside a frame, short lines
    queue_frame(cx + 17, cy + 40, cx, cy, -1, 0);
    expect_starts++;
    expect_fails++;
    queue_frame(cx + 17, cy + 50, cx, cy, -1, 0);
    expect_starts++;
    expect_fails++;
    queue_beat(2'b11, 1'b1, '0);
    queue_frame(cx + 17, cy + 65, cx, cy, cy + 10, cx + 9);
    expect_starts++;
    expect_fails++;
    queue_frame(cx + 17, cy + 65, cx, cy, cy + 63, cx + 15);
    expect_starts++;
    expect_fails++;
    if (cy > 0) begin
      expected_images.push_back(images);
      queue_frame(cx + 17, cy + 65, cx, cy, cy - 1, 1);
      expect_dones++;
    end else begin
      expected_images.push_back(images);
      queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
      expect_dones++;
    end
    expect_starts++;
    wait_sent();

    // Malformed packets leave the configuration alone
    cfg = cfg_active;
    queue_beat(2'b11, 1'b1, config_first(1, 2, 3, 4, 5));
    queue_beat(2'b10, 1'b1, config_second(1, 1));
    queue_beat(2'b11, 1'b0, config_first(1, 2, 3, 4, 5));
    queue_beat(2'b10, 1'b0, config_second(1, 1));
    queue_beat(2'b10, 1'b1, config_second(1, 1));
    queue_beat(2'b11, 1'b0, config_first(1, 2, 3, 4, 5));
    queue_beat(2'b00, 1'b0, '0);
    queue_beat(2'b10, 1'b1, config_second(1, 1));
    queue_beat(2'b11, 1'b0, config_first(1, 2, 3, 4, 5));
    queue_beat(2'b01, 1'b1, '0);
    queue_beat(2'b10, 1'b1, config_second(1, 1));
    expect_starts++;
    expect_fails++;
    wait_sent();
    expect_config(cfg, "malformed packets");

    // A second packet start replaces an open one
    queue_beat(2'b11, 1'b0, config_first(1, 2, 3, 4, 5));
    queue_beat(2'b11, 1'b0, config_first(16'h0321, 9, 10, 11, 2));
    queue_beat(2'b10, 1'b1, config_second(cx, cy));
    wait_sent();
    cfg = '{crop_y: 12'(cy), crop_x: 8'(cx), feather_log2: 3'd2, singular_log2: 5'd11,
            conv_theta: 8'd10, conv_t: 8'd9, iter_full: 4'd3, iter_half: 4'd2, iter_quarter: 4'd1};
    expect_config(cfg, "replacing packet");

    // Pixel reset in mid-capture, stale beats, then a frame
    queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
    expect_starts++;
    expect_fails++;
    while (beats.size() > (cx + 17) * 20) begin
      @(posedge pix_clk);
    end
    pulse_reset(1'b0);
    beats.delete();
    repeat (40) @(posedge core_clk);
    if (fails != expect_fails) begin
      $error("pixel reset: %0d failed captures, expected %0d", fails, expect_fails);
      errors++;
    end
    repeat (5) queue_beat(2'b00, 1'b0, '0);
    expected_images.push_back(images);
    queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
    expect_starts++;
    expect_dones++;
    wait_sent();
    expect_config(cfg, "pixel reset");

    // Pixel reset inside a packet: the rest of the packet is discarded
    queue_beat(2'b11, 1'b0, config_first(16'h0fff, 1, 1, 1, 1));
    wait_sent();
    pulse_reset(1'b0);
    queue_beat(2'b10, 1'b1, config_second(3, 3));
    wait_sent();
    expect_config(cfg, "pixel reset inside a packet");

    // Core reset in mid-capture: the configuration and sets start over
    queue_frame(cx + 17, cy + 65, cx, cy, -1, 0);
    while (beats.size() > (cx + 17) * 30) begin
      @(posedge pix_clk);
    end
    pulse_reset(1'b1);
    starts = 0;
    dones = 0;
    fails = 0;
    drops = 0;
    beats.delete();
    repeat (5) queue_beat(2'b00, 1'b0, '0);
    wait_sent();
    expect_config(CFG_RESET, "core reset");
    expected_images.push_back(images);
    queue_frame(17, 65, 0, 0, -1, 0);
    expect_starts = 1;
    expect_dones = 1;
    expect_fails = 0;
    expect_drops = 0;
    wait_sent();
    repeat (1600) @(posedge core_clk);

    if (starts != expect_starts || dones != expect_dones || fails != expect_fails || drops != expect_drops) begin
      $error("outcomes since the last core reset: start %0d done %0d fail %0d drop %0d, expected %0d %0d %0d %0d",
             starts, dones, fails, drops, expect_starts, expect_dones, expect_fails, expect_drops);
      errors++;
    end
    if (expected_images.size() != 0) begin
      $error("%0d captures never completed", expected_images.size());
      errors++;
    end

    // One-beat frames at the full pixel rate, each start cutting the capture before it
    gap_percent = 0;
    stall_check = 1'b1;
    stalls = 0;
    first_writes = 0;
    first_writes_missed = 0;
    mark_outcomes();
    queue_beat(2'b11, 1'b0, config_first(16'h0111, 8, 8, 12, 3));
    queue_beat(2'b10, 1'b1, config_second(0, 0));
    repeat (24) queue_beat(2'b01, 1'b0, {$urandom, $urandom});
    expected_images.push_back(images);
    queue_frame(16, 64, 0, 0, -1, 0);
    wait_sent();
    expect_no_stall("one-beat frames");
    expect_outcomes("one-beat frames", 25, 1);

    // Two-beat frames
    mark_outcomes();
    for (int i = 0; i < 60; i++) begin
      queue_beat(2'b01, 1'b0, {$urandom, $urandom});
      queue_beat(2'b00, 1'b0, {$urandom, $urandom});
    end
    expected_images.push_back(images);
    queue_frame(16, 64, 0, 0, -1, 0);
    wait_sent();
    expect_no_stall("two-beat frames");
    expect_outcomes("two-beat frames", 61, 1);

    // Right behind a complete window: a malformed one-beat frame, truncated
    // one-beat frames, malformed starts that cut a capture, and packets between
    mark_outcomes();
    expected_images.push_back(images);
    queue_frame(16, 64, 0, 0, -1, 0);
    queue_beat(2'b01, 1'b1, {$urandom, $urandom});
    repeat (4) queue_beat(2'b01, 1'b0, {$urandom, $urandom});
    for (int i = 0; i < 8; i++) begin
      queue_beat(2'b01, 1'b0, {$urandom, $urandom});
      queue_beat(2'b01, 1'b1, {$urandom, $urandom});
      queue_beat(2'b01, 1'b0, {$urandom, $urandom});
      queue_beat(2'b11, 1'b0, config_first(16'h0111, 8, 8, 12, 3));
      queue_beat(2'b10, 1'b1, config_second(0, 0));
      queue_beat(2'b01, 1'b0, {$urandom, $urandom});
      queue_beat(2'b00, 1'b0, {$urandom, $urandom});
    end
    expected_images.push_back(images);
    queue_frame(16, 64, 0, 0, -1, 0);
    wait_sent();
    stall_check = 1'b0;
    expect_no_stall("short frames behind a window");
    expect_outcomes("short frames behind a window", 39, 2);
    $display("first writes of captures after a start %0d, missed %0d", first_writes, first_writes_missed);
    if (first_writes_missed != 0 || first_writes != 25 + 61 + 30) begin
      $error("short frames: %0d first window writes missed", first_writes_missed);
      errors++;
    end

    // Pixel reset while a cut frame's capture waits with the pyramid clock stopped
    for (int i = 0; i < 4; i++) begin
      mark_outcomes();
      for (int line = 0; line < 16; line++) begin
        for (int w = 0; w < 16; w++) begin
          queue_beat((line == 0 && w == 0) ? 2'b01 : 2'b00, w == 15, {$urandom, $urandom});
        end
      end
      repeat (6) queue_beat(2'b00, 1'b0, {$urandom, $urandom});
      wait_sent();
      if (pyr_clk_en !== 1'b0) begin
        $error("pyramid clock still open while the cut capture waits");
        errors++;
      end
      pulse_reset(1'b0);
      repeat (80) @(posedge core_clk);
      expect_outcomes("pixel reset with the pyramid clock stopped", 1, 0);
    end
    expected_images.push_back(images);
    queue_frame(16, 64, 0, 0, -1, 0);
    wait_sent();
    repeat (600) @(posedge core_clk);
    if (expected_images.size() != 0) begin
      $error("%0d captures never completed", expected_images.size());
      errors++;
    end

    $display("words checked %0d, longest pause of the frame stream %0d core cycles", checked_words, longest_hold);
    if (longest_hold > 5) begin
      $error("the pyramid builder paused the frame stream for %0d core cycles, over the 5 the frame FIFO rides out",
             longest_hold);
      errors++;
    end
    if (errors == 0 && checked_words >= 11 * 1344) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
