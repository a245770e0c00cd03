// Unit testbench of the bank fetch at one and two lanes, fed by the warp address generator and bank models.
module lane_fetch_tb;

  lane_fetch_bench #(.LANES(1)) one_lane ();
  lane_fetch_bench #(.LANES(2)) two_lanes ();

  initial begin
    wait (one_lane.done && two_lanes.done);
    if (one_lane.errors == 0 && two_lanes.errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule

// One fetch unit with its own warp generator, bank models and checks.
module lane_fetch_bench #(
  parameter int LANES = 1
);
  import efov_pkg::*;

  localparam int TIMEOUT = 60000;
  localparam int STAGES = 4;                 // beats between acceptance and output

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // WARP GENERATOR
  // The throttle takes beats away from the fetch at random when it is on, so
  // that bubbles enter the fetch as they would behind a stalled generator.
  logic                    reg_start = 1'b0;
  logic [1:0]              reg_level = '0;
  logic signed [15:0]      cosv = 16'sd16384;
  logic signed [15:0]      sinv = '0;
  logic signed [15:0]      tx = '0;
  logic signed [15:0]      ty = '0;
  logic                    blend_start = 1'b0;
  logic signed [15:0]      pose_c = 16'sd16384;
  logic signed [15:0]      pose_s = '0;
  logic signed [31:0]      blend_dx0 = '0;
  logic signed [31:0]      blend_dy0 = '0;
  logic                    busy;
  logic                    warp_valid;
  logic                    warp_ready;
  logic                    pt_valid;
  logic                    pt_ready;
  logic                    pt_blend;
  logic [1:0]              pt_level;
  logic                    pt_last;
  lane_point_t [LANES-1:0] pt;
  bit                      throttle_on = 1'b0;
  logic                    open = 1'b1;

  warp_agen #(
    .LANES       (LANES)
  ) u_warp (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_start   (reg_start),
    .reg_level   (reg_level),
    .cosv        (cosv),
    .sinv        (sinv),
    .tx          (tx),
    .ty          (ty),
    .blend_start (blend_start),
    .pose_c      (pose_c),
    .pose_s      (pose_s),
    .blend_dx0   (blend_dx0),
    .blend_dy0   (blend_dy0),
    .blend_abort (1'b0),
    .busy        (busy),
    .pt_valid    (warp_valid),
    .pt_ready    (warp_ready),
    .pt_blend    (pt_blend),
    .pt_level    (pt_level),
    .pt_last     (pt_last),
    .pt          (pt)
  );

  always @(posedge clk) begin
    open <= !throttle_on || ($urandom_range(0, 3) != 0);
  end

  assign pt_valid = warp_valid && open;
  assign warp_ready = pt_ready && open;

  // DEVICE
  logic                    ref_set = 1'b0;
  logic                    blend_set = 1'b0;
  logic [7:0]              lf_en;
  logic [7:0]              lf_en_next;
  logic [7:0]              lf_announced = '0;
  logic [7:0][8:0]         lf_addr;
  logic [7:0][63:0]        lf_rdata;
  logic                    li_valid;
  logic                    li_blend;
  logic [1:0]              li_level;
  logic                    li_last;
  lane_input_t [LANES-1:0] li;
  logic                    first_read;
  logic                    last_read;

  lane_fetch #(
    .LANES      (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_set    (ref_set),
    .blend_set  (blend_set),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_blend   (pt_blend),
    .pt_level   (pt_level),
    .pt_last    (pt_last),
    .pt         (pt),
    .lf_en      (lf_en),
    .lf_en_next (lf_en_next),
    .lf_addr    (lf_addr),
    .lf_rdata   (lf_rdata),
    .li_valid   (li_valid),
    .li_blend   (li_blend),
    .li_level   (li_level),
    .li_last    (li_last),
    .li         (li),
    .first_read (first_read),
    .last_read  (last_read)
  );

  int errors = 0;
  bit done = 1'b0;
  int cycle = 0;

  // Every bank read must have been announced a cycle ahead, for the SRAM tap gates.
  always @(posedge clk) begin
    lf_announced <= lf_en_next;
    if (rst_n && (lf_en & ~lf_announced) != 8'd0) begin
      $error("%0d lanes: bank read %b not announced a cycle ahead (%b)", LANES, lf_en, lf_announced);
      errors++;
    end
  end

  // IMAGES AND BANK MODELS
  // Each bank registers the macro output once more, as the wrapper does, so data
  // read at one edge is seen after the next.
  logic [7:0]  image [2][3][64][128];          // set, level, row, column
  logic [63:0] bank [8][512];
  logic [63:0] macro_out [8];

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (lf_en[i]) begin
        macro_out[i] <= bank[i][lf_addr[i]];
      end
      lf_rdata[i] <= macro_out[i];
    end
  end

  function automatic int level_width(int level);
    return 32 << level;
  endfunction

  function automatic int level_height(int level);
    return 16 << level;
  endfunction

  task automatic fill_images();
    for (int s = 0; s < 2; s++) begin
      for (int level = 0; level < 3; level++) begin
        for (int y = 0; y < 64; y++) begin
          for (int x = 0; x < 128; x++) begin
            image[s][level][y][x] = 8'($urandom());
          end
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int a = 0; a < 512; a++) begin
        bank[i][a] = {$urandom(), $urandom()};
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int level = 0; level < 3; level++) begin
        for (int y = 0; y < level_height(level); y++) begin
          for (int x = 0; x < level_width(level); x++) begin
            int index;
            int address;
            if (level == 2) begin
              index = s * 4 + (y % 2);
              address = (y / 2) * 16 + x / 8;
            end else if (level == 1) begin
              index = s * 4 + 2 + (y % 2);
              address = (y / 2) * 8 + x / 8;
            end else begin
              index = s * 4 + 2 + (y % 2);
              address = 128 + (y / 2) * 4 + x / 8;
            end
            bank[index][address][8 * (x % 8) +: 8] = image[s][level][y][x];
          end
        end
      end
    end
  endtask

  // BANK PORT RULES
  logic       pass_blend_now;
  int         pass_level_now;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        int set;
        int pyramid;
        set = i / 4;
        pyramid = (i % 4) / 2;
        if (lf_en[i]) begin
          if (pass_blend_now && (set != int'(blend_set) || pyramid != 0)) begin
            $error("%0d lanes: blend read of bank %0d", LANES, i);
            errors++;
          end
          if (!pass_blend_now && (pyramid != int'(pass_level_now != 2))) begin
            $error("%0d lanes: read of bank %0d outside the level", LANES, i);
            errors++;
          end
          if (pyramid == 1 && lf_addr[i] > 9'd255) begin
            $error("%0d lanes: pyramid address %0d", LANES, lf_addr[i]);
            errors++;
          end
        end
      end
    end
  end

  // EXPECTED TAPS
  // Every accepted point is queued, and each output beat is checked against the
  // point's split and the images.
  lane_point_t [LANES-1:0] queue [$];
  logic                    queue_last [$];
  int                      beats_out = 0;
  int                      last_beat_cycle = 0;

  function automatic logic [7:0] pixel(int s, int level, int y, int x);
    return image[s][level][y][x];
  endfunction

  task automatic check_beat();
    lane_point_t [LANES-1:0] p;
    logic last;
    int level;
    int width;
    int height;
    int current;
    int reference;
    if (queue.size() == 0) begin
      $error("%0d lanes: output beat without an input point", LANES);
      errors++;
      return;
    end
    p = queue.pop_front();
    last = queue_last.pop_front();
    level = pass_blend_now ? 2 : pass_level_now;
    width = level_width(level);
    height = level_height(level);
    current = pass_blend_now ? int'(blend_set) : 1 - int'(ref_set);
    reference = int'(ref_set);
    if (li_blend !== pass_blend_now || int'(li_level) != level || li_last !== last) begin
      $error("%0d lanes, beat %0d: blend, level or last differ", LANES, beats_out);
      errors++;
    end
    for (int k = 0; k < LANES; k++) begin
      longint ix;
      longint iy;
      logic in_view;
      ix = longint'(p[k].qx) >>> 14;
      iy = longint'(p[k].qy) >>> 14;
      in_view = p[k].en && ix >= 0 && ix <= width - 2 && iy >= 0 && iy <= height - 2;
      if (li[k].en !== p[k].en || li[k].in_window !== in_view || li[k].x !== p[k].x || li[k].y !== p[k].y ||
          li[k].fx !== p[k].qx[13:6] || li[k].fy !== p[k].qy[13:6]) begin
        $error("%0d lanes, beat %0d lane %0d: split differs", LANES, beats_out, k);
        errors++;
      end
      if (in_view) begin
        if (li[k].ix !== 7'(ix) || li[k].iy !== 6'(iy) ||
            li[k].i00 !== pixel(current, level, int'(iy), int'(ix)) ||
            li[k].i10 !== pixel(current, level, int'(iy), int'(ix) + 1) ||
            li[k].i01 !== pixel(current, level, int'(iy) + 1, int'(ix)) ||
            li[k].i11 !== pixel(current, level, int'(iy) + 1, int'(ix) + 1)) begin
          $error("%0d lanes, beat %0d lane %0d: current taps at (%0d,%0d) differ", LANES, beats_out, k, ix, iy);
          errors++;
        end
      end
      if (!pass_blend_now && p[k].en) begin
        int x;
        int y;
        x = int'(p[k].x);
        y = int'(p[k].y);
        if (li[k].t_c !== pixel(reference, level, y, x) ||
            li[k].t_xm !== pixel(reference, level, y, (x > 0) ? x - 1 : 0) ||
            li[k].t_xp !== pixel(reference, level, y, (x < width - 1) ? x + 1 : width - 1) ||
            li[k].t_ym !== pixel(reference, level, (y > 0) ? y - 1 : 0, x) ||
            li[k].t_yp !== pixel(reference, level, (y < height - 1) ? y + 1 : height - 1, x)) begin
          $error("%0d lanes, beat %0d lane %0d: reference taps at (%0d,%0d) differ", LANES, beats_out, k, x, y);
          errors++;
        end
      end
    end
    beats_out++;
  endtask

  always @(negedge clk) begin
    if (rst_n && li_valid) begin
      check_beat();
      last_beat_cycle = cycle;
    end
  end

  // CURRENT-IMAGE READ RULE
  // A current-image word is read only for an in-window lane of a beat that the
  // fetch holds, or accepts in the cycle of the read. There is no other reason
  // for such a read, so a pass must have none that breaks this.
  int current_reads = 0;
  int reference_reads = 0;
  int stray_reads = 0;

  function automatic bit beat_needs(lane_point_t [LANES-1:0] p, int row, int word, int width, int height);
    for (int k = 0; k < LANES; k++) begin
      longint ix;
      longint iy;
      ix = longint'(p[k].qx) >>> 14;
      iy = longint'(p[k].qy) >>> 14;
      if (p[k].en && ix >= 0 && ix <= width - 2 && iy >= 0 && iy <= height - 2
          && (row == iy || row == iy + 1) && (word == ix / 8 || word == (ix + 1) / 8)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit read_allowed(int bank_index, int address, bit accepting);
    int level;
    int width;
    int height;
    int row;
    int word;
    level = pass_blend_now ? 2 : pass_level_now;
    width = level_width(level);
    height = level_height(level);
    if (level == 2) begin
      row = 2 * (address / 16) + bank_index % 2;
      word = address % 16;
    end else if (level == 1) begin
      row = 2 * (address / 8) + bank_index % 2;
      word = address % 8;
    end else begin
      row = 2 * ((address - 128) / 4) + bank_index % 2;
      word = address % 4;
    end
    if (accepting && beat_needs(pt, row, word, width, height)) begin
      return 1'b1;
    end
    foreach (queue[index]) begin
      if (beat_needs(queue[index], row, word, width, height)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (lf_en[i]) begin
          if (i / 4 == (pass_blend_now ? int'(blend_set) : 1 - int'(ref_set))) begin
            current_reads++;
            if (!read_allowed(i, int'(lf_addr[i]), pt_valid && pt_ready)) begin
              stray_reads++;
              if (stray_reads <= 5) begin
                $display("%0d lanes: stray read of bank %0d word %0d", LANES, i, lf_addr[i]);
              end
            end
          end else begin
            reference_reads++;
          end
        end
      end
      if (pt_valid && pt_ready) begin
        queue.push_back(pt);
        queue_last.push_back(pt_last);
      end
    end
  end

  // HOLDS
  // Cycles in which the oldest beat waits for its words, and cycles in which an
  // offered beat waits for a free ring slot although the beats ahead move on.
  int waits = 0;
  int slot_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.oldest_valid && !dut.emit) begin
        waits++;
      end
      if (pt_valid && dut.advance && !(&dut.room) && !(dut.pass_active && dut.last_taken)) begin
        slot_waits++;
      end
    end
  end

  // READ MARKERS
  int marker_start = 0;
  int pass_cycles = 0;
  int markers_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (first_read) begin
      marker_start <= cycle;
    end
    if (last_read) begin
      pass_cycles <= cycle - marker_start + 1;
      markers_seen <= markers_seen + 1;
    end
  end

  // PASSES
  // A pass in the registration range (|th| at most 0.125 rad) must run without
  // gaps: the beats in flight never need more words of a bank than the ring
  // holds except in the first beats of a row, and every read arrives before its
  // beat is due. With one lane the oldest beat may wait twice a pass, for the
  // first read of the pass, which waits a cycle, and for a row start that needs
  // two new words in a bank behind a read still owed. With more lanes the first
  // beat of a row can need three words of one bank, when its lanes straddle two
  // rows, so it may wait once a row.
  localparam int BUDGET = 2;

  int span = 0;

  task automatic run_pass(string name, bit blend, int level, int cos_value, int sin_value,
                          int shift_x, int shift_y, bit in_range = 1'b0, bit throttled = 1'b0);
    int start_cycle;
    int expected_beats;
    int markers_before;
    int width;
    int height;
    pass_blend_now = blend;
    pass_level_now = blend ? 2 : level;
    width = level_width(pass_level_now);
    height = level_height(pass_level_now);
    beats_out = 0;
    markers_before = markers_seen;
    expected_beats = blend ? 64 * ((64 + LANES - 1) / LANES) : height * ((width + LANES - 1) / LANES);
    throttle_on = throttled;
    @(negedge clk);
    if (blend) begin
      pose_c = 16'(cos_value);
      pose_s = 16'(sin_value);
      blend_dx0 = 32'(shift_x);
      blend_dy0 = 32'(shift_y);
      blend_start = 1'b1;
    end else begin
      cosv = 16'(cos_value);
      sinv = 16'(sin_value);
      tx = 16'(shift_x);
      ty = 16'(shift_y);
      reg_level = 2'(level);
      reg_start = 1'b1;
    end
    start_cycle = cycle;
    current_reads = 0;
    reference_reads = 0;
    stray_reads = 0;
    waits = 0;
    slot_waits = 0;
    @(negedge clk);
    reg_start = 1'b0;
    blend_start = 1'b0;
    while (beats_out < expected_beats && cycle - start_cycle < TIMEOUT) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    throttle_on = 1'b0;
    span = last_beat_cycle - start_cycle;
    if (beats_out != expected_beats) begin
      $error("%0d lanes, %s: %0d of %0d beats left the fetch", LANES, name, beats_out, expected_beats);
      errors++;
    end
    if (queue.size() != 0) begin
      $error("%0d lanes, %s: %0d points never left", LANES, name, queue.size());
      errors++;
      queue.delete();
      queue_last.delete();
    end
    // Each stream reads every word of its rows exactly once, and the two border
    // rows that replicate the centre row are not read again.
    if (reference_reads != (blend ? 0 : (3 * height - 2) * width / 8)) begin
      $error("%0d lanes, %s: %0d reference reads, expected %0d", LANES, name, reference_reads,
             blend ? 0 : (3 * height - 2) * width / 8);
      errors++;
    end
    if (stray_reads != 0) begin
      $error("%0d lanes, %s: %0d of %0d current-image reads serve no beat in flight", LANES, name, stray_reads,
             current_reads);
      errors++;
    end
    if (!blend && markers_seen != markers_before + 1) begin
      $error("%0d lanes, %s: read markers missing", LANES, name);
      errors++;
    end
    if (in_range && !throttled && waits > BUDGET + ((LANES > 1) ? height : 0)) begin
      $error("%0d lanes, %s: the oldest beat waited %0d cycles, over %0d", LANES, name, waits,
             BUDGET + ((LANES > 1) ? height : 0));
      errors++;
    end
    $display("%0d lanes, %s: %0d beats, %0d cycles from start to last beat, %0d waits, %0d slot waits, %0d current-image reads%s",
             LANES, name, beats_out, span, waits, slot_waits, current_reads,
             blend ? "" : $sformatf(", %0d cycles from first to last read", pass_cycles));
    if (!blend && level == 2 && longint'(pass_cycles) * LANES > 8600 && in_range) begin
      $error("%0d lanes, %s: over the full-level budget of %0d cycles", LANES, name, 8600 / LANES);
      errors++;
    end
  endtask

  // Q2.14 cos and sin as the solver forms them.
  function automatic int cos_of(int th);
    longint t2;
    t2 = (longint'(th) * th) >>> 16;
    return int'(16384 - ((t2 + 4) >>> 3));
  endfunction

  function automatic int sin_of(int th);
    longint t2;
    t2 = (longint'(th) * th) >>> 16;
    return int'(((longint'(th) + 2) >>> 2) - ((longint'(th) * t2 * 43691 + (longint'(1) << 35)) >>> 36));
  endfunction

  int worst_cycles = 0;

  initial begin
    fill_images();
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Poses of the checklist, at full resolution. The steep ones lie outside the
    // registration range, where the ring may be short of slots.
    run_pass("registration 0 rad", 1'b0, 2, 16384, 0, 0, 0, 1'b1);
    run_pass("registration 0.1 rad", 1'b0, 2, cos_of(6554), sin_of(6554), 300, -200, 1'b1);
    run_pass("registration -0.125 rad at the clamps", 1'b0, 2, cos_of(-8192), sin_of(-8192), 8192, 4096, 1'b1);
    $assertoff(0, dut.a_ring_bound);
    run_pass("registration 45 degrees", 1'b0, 2, 11585, 11585, 0, 0);
    run_pass("registration 90 degrees", 1'b0, 2, 0, 16384, 100, -50);
    $asserton(0, dut.a_ring_bound);
    run_pass("registration 180 degrees", 1'b0, 2, -16384, 0, -37, 21);
    ref_set = 1'b1;
    run_pass("registration half level, other set", 1'b0, 1, cos_of(-3000), sin_of(-3000), -900, 700, 1'b1);
    run_pass("registration quarter level", 1'b0, 0, cos_of(5000), sin_of(5000), 1000, -1000, 1'b1);
    run_pass("registration quarter level with gaps", 1'b0, 0, cos_of(-8192), sin_of(-8192), -500, 300, 1'b1, 1'b1);
    ref_set = 1'b0;

    // Blend tiles over a full turn.
    blend_set = 1'b1;
    run_pass("blend 0 degrees", 1'b1, 2, 16384, 0, -32 * 256, -32 * 256);
    run_pass("blend 0.1 rad", 1'b1, 2, 16302, 1636, -20 * 256 + 77, -30 * 256 - 5);
    run_pass("blend 45 degrees", 1'b1, 2, 11585, 11585, -10 * 256, -40 * 256 + 99);
    blend_set = 1'b0;
    run_pass("blend 90 degrees", 1'b1, 2, 0, 16384, -30 * 256 + 13, -50 * 256);
    run_pass("blend 180 degrees", 1'b1, 2, -16384, 0, -40 * 256, -33 * 256 + 200);
    run_pass("blend 250 degrees", 1'b1, 2, -5604, -15396, -25 * 256, -25 * 256);
    run_pass("blend 120 degrees with gaps", 1'b1, 2, -8192, 14189, -60 * 256 + 31, -20 * 256, 1'b0, 1'b1);
    for (int trial = 0; trial < 4; trial++) begin
      int angle;
      angle = int'($urandom_range(0, 359));
      run_pass($sformatf("blend %0d degrees", angle), 1'b1, 2,
               int'($rtoi(16384.0 * $cos(angle * 3.14159265 / 180.0))),
               int'($rtoi(16384.0 * $sin(angle * 3.14159265 / 180.0))),
               int'($urandom_range(0, 80 * 256)) - 64 * 256, int'($urandom_range(0, 80 * 256)) - 64 * 256);
    end

    // Full-level throughput over the registration range.
    for (int trial = 0; trial < 10; trial++) begin
      int th;
      th = (trial < 2) ? ((trial == 0) ? 8192 : -8192) : int'($urandom_range(0, 16384)) - 8192;
      run_pass("registration full level", 1'b0, 2, cos_of(th), sin_of(th),
               int'($urandom_range(0, 16384)) - 8192, int'($urandom_range(0, 8192)) - 4096, 1'b1);
      if (pass_cycles > worst_cycles) begin
        worst_cycles = pass_cycles;
      end
    end

    $display("%0d lanes: longest full-level pass over the registration range %0d cycles, %0d errors",
             LANES, worst_cycles, errors);
    done = 1'b1;
  end

endmodule
