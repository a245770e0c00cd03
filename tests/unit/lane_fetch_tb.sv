// Unit testbench of the bank fetch, fed by the warp address generator and bank models.
module lane_fetch_tb;
  import efov_pkg::*;

  parameter int LANES = 2;

  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // WARP GENERATOR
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
  logic                    pt_valid;
  logic                    pt_ready;
  logic                    pt_blend;
  logic [1:0]              pt_level;
  logic                    pt_last;
  lane_point_t [LANES-1:0] pt;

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
    .busy        (busy),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_blend    (pt_blend),
    .pt_level    (pt_level),
    .pt_last     (pt_last),
    .pt          (pt)
  );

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

  // Every bank read must have been announced a cycle ahead, for the SRAM tap gates.
  int unannounced = 0;

  always @(posedge clk) begin
    lf_announced <= lf_en_next;
    if (rst_n && (lf_en & ~lf_announced) != 8'd0) begin
      $error("bank read %b not announced a cycle ahead (%b)", lf_en, lf_announced);
      unannounced++;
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
  int errors = 0;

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
            $error("blend read of bank %0d", i);
            errors++;
          end
          if (!pass_blend_now && (pyramid != int'(pass_level_now != 2))) begin
            $error("read of bank %0d outside the level", i);
            errors++;
          end
          if (pyramid == 1 && lf_addr[i] > 9'd255) begin
            $error("pyramid address %0d", lf_addr[i]);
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

  always @(posedge clk) begin
    if (rst_n && pt_valid && pt_ready) begin
      queue.push_back(pt);
      queue_last.push_back(pt_last);
    end
  end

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
      $error("output beat without an input point");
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
      $error("beat %0d: blend, level or last differ", beats_out);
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
        $error("beat %0d lane %0d: split differs", beats_out, k);
        errors++;
      end
      if (in_view) begin
        if (li[k].ix !== 7'(ix) || li[k].iy !== 6'(iy) ||
            li[k].i00 !== pixel(current, level, int'(iy), int'(ix)) ||
            li[k].i10 !== pixel(current, level, int'(iy), int'(ix) + 1) ||
            li[k].i01 !== pixel(current, level, int'(iy) + 1, int'(ix)) ||
            li[k].i11 !== pixel(current, level, int'(iy) + 1, int'(ix) + 1)) begin
          $error("beat %0d lane %0d: current taps at (%0d,%0d) differ", beats_out, k, ix, iy);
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
          $error("beat %0d lane %0d: reference taps at (%0d,%0d) differ", beats_out, k, x, y);
          errors++;
        end
      end
    end
    beats_out++;
  endtask

  always @(negedge clk) begin
    if (rst_n && li_valid) begin
      check_beat();
    end
  end

  // CURRENT-IMAGE READ RULE
  // A current-image word is read for an in-window lane of the head beat, or as a
  // prefetch: the leading lane's word and the next one along its row, the rows
  // ahead of it in its bank, and the two words at the start of the next row. Every
  // prefetch therefore lies within two words and three rows of the leading lane or
  // of the next row's start, which the warp step predicts as twice the current row
  // start less the previous one. Any other read is counted, and a pass must have none.
  lane_point_t [LANES-1:0] head_point;
  bit                      head_present = 1'b0;
  longint                  row_start_x [2];
  longint                  row_start_y [2];
  int                      row_starts = 0;
  int                      current_reads = 0;
  int                      reference_reads = 0;
  int                      stray_reads = 0;

  function automatic bit near_word(int row, int word, longint x, longint y);
    longint word_distance;
    longint row_distance;
    word_distance = longint'(word) - (x >>> 3);
    row_distance = longint'(row) - y;
    return word_distance >= -2 && word_distance <= 2 && row_distance >= -3 && row_distance <= 3;
  endfunction

  function automatic bit read_allowed(int bank_index, int address);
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
    if (!head_present) begin
      return 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      longint ix;
      longint iy;
      ix = longint'(head_point[k].qx) >>> 14;
      iy = longint'(head_point[k].qy) >>> 14;
      if (head_point[k].en && ix >= 0 && ix <= width - 2 && iy >= 0 && iy <= height - 2
          && (row == iy || row == iy + 1) && (word == ix / 8 || word == (ix + 1) / 8)) begin
        return 1'b1;
      end
    end
    if (near_word(row, word, longint'(head_point[LANES-1].qx) >>> 14,
                  longint'(head_point[LANES-1].qy) >>> 14)) begin
      return 1'b1;
    end
    if (row_starts == 2 && near_word(row, word, (2 * row_start_x[1] - row_start_x[0]) >>> 14,
                                     (2 * row_start_y[1] - row_start_y[0]) >>> 14)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reads at an edge come from the head accepted at an earlier edge.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (lf_en[i]) begin
          if (i / 4 == (pass_blend_now ? int'(blend_set) : 1 - int'(ref_set))) begin
            current_reads++;
            if (!read_allowed(i, int'(lf_addr[i]))) begin
              stray_reads++;
              if (stray_reads <= 5) begin
                $display("stray read of bank %0d word %0d", i, lf_addr[i]);
              end
            end
          end else begin
            reference_reads++;
          end
        end
      end
      if (pt_valid && pt_ready) begin
        head_point = pt;
        head_present = 1'b1;
        if (pt[0].x == 7'd0) begin
          row_start_x[0] = row_start_x[1];
          row_start_y[0] = row_start_y[1];
          row_start_x[1] = longint'(pt[0].qx);
          row_start_y[1] = longint'(pt[0].qy);
          row_starts = (row_starts < 2) ? row_starts + 1 : 2;
        end
      end
    end
  end

  // READ MARKERS
  int marker_start = 0;
  int pass_cycles = 0;
  int markers_seen = 0;
  int cycle = 0;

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
  task automatic run_pass(string name, bit blend, int level, int cos_value, int sin_value,
                          int shift_x, int shift_y);
    int start_cycle;
    int expected_beats;
    int markers_before;
    pass_blend_now = blend;
    pass_level_now = blend ? 2 : level;
    beats_out = 0;
    markers_before = markers_seen;
    expected_beats = blend ? 64 * ((64 + LANES - 1) / LANES) :
                     level_height(level) * ((level_width(level) + LANES - 1) / LANES);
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
    head_present = 1'b0;
    row_starts = 0;
    current_reads = 0;
    reference_reads = 0;
    stray_reads = 0;
    @(negedge clk);
    reg_start = 1'b0;
    blend_start = 1'b0;
    while (beats_out < expected_beats && cycle - start_cycle < TIMEOUT) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (beats_out != expected_beats) begin
      $error("%s: %0d of %0d beats left the fetch", name, beats_out, expected_beats);
      errors++;
    end
    if (queue.size() != 0) begin
      $error("%s: %0d points never left", name, queue.size());
      errors++;
      queue.delete();
      queue_last.delete();
    end
    // Each reference row stream reads every word of its rows exactly once.
    if (reference_reads != (blend ? 0 : 3 * level_height(level) * level_width(level) / 8)) begin
      $error("%s: %0d reference reads, expected %0d", name, reference_reads,
             blend ? 0 : 3 * level_height(level) * level_width(level) / 8);
      errors++;
    end
    if (stray_reads != 0) begin
      $error("%s: %0d of %0d current-image reads serve no lane and no prefetch", name, stray_reads,
             current_reads);
      errors++;
    end
    if (!blend && markers_seen != markers_before + 1) begin
      $error("%s: read markers missing", name);
      errors++;
    end
    if (blend) begin
      $display("%s: %0d beats, %0d cycles from start to last beat", name, beats_out, cycle - start_cycle - 40);
    end else begin
      $display("%s: %0d beats, %0d cycles from first to last read, %0d current-image reads", name,
               beats_out, pass_cycles, current_reads);
      if (level == 2 && longint'(pass_cycles) * LANES > 8600 && cos_value > 16000) begin
        $display("%s: over the full-level budget of %0d cycles", name, 8600 / LANES);
      end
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

    // Poses of the checklist, at full resolution.
    run_pass("registration 0 rad", 1'b0, 2, 16384, 0, 0, 0);
    run_pass("registration 0.1 rad", 1'b0, 2, cos_of(6554), sin_of(6554), 300, -200);
    run_pass("registration -0.125 rad at the clamps", 1'b0, 2, cos_of(-8192), sin_of(-8192), 8192, 4096);
    run_pass("registration 45 degrees", 1'b0, 2, 11585, 11585, 0, 0);
    run_pass("registration 90 degrees", 1'b0, 2, 0, 16384, 100, -50);
    run_pass("registration 180 degrees", 1'b0, 2, -16384, 0, -37, 21);
    ref_set = 1'b1;
    run_pass("registration half level, other set", 1'b0, 1, cos_of(-3000), sin_of(-3000), -900, 700);
    run_pass("registration quarter level", 1'b0, 0, cos_of(5000), sin_of(5000), 1000, -1000);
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

    // Full-level throughput over the registration range.
    for (int trial = 0; trial < 10; trial++) begin
      int th;
      th = (trial < 2) ? ((trial == 0) ? 8192 : -8192) : int'($urandom_range(0, 16384)) - 8192;
      run_pass("registration full level", 1'b0, 2, cos_of(th), sin_of(th),
               int'($urandom_range(0, 16384)) - 8192, int'($urandom_range(0, 8192)) - 4096);
      if (pass_cycles > worst_cycles) begin
        worst_cycles = pass_cycles;
      end
    end

    $display("lane_fetch_tb: %0d lanes, longest full-level pass over the registration range %0d cycles, %0d errors",
             LANES, worst_cycles, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
