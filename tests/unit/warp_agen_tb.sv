// Unit testbench of the warp address generator at one, two and three lanes.
module warp_agen_tb;
  import efov_pkg::*;

  localparam int PASSES = 60;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_start = 1'b0;
  logic [1:0]         reg_level = '0;
  logic signed [15:0] cosv = '0;
  logic signed [15:0] sinv = '0;
  logic signed [15:0] tx = '0;
  logic signed [15:0] ty = '0;
  logic               blend_start = 1'b0;
  logic signed [15:0] pose_c = '0;
  logic signed [15:0] pose_s = '0;
  logic signed [31:0] blend_dx0 = '0;
  logic signed [31:0] blend_dy0 = '0;
  logic               blend_abort = 1'b0;
  logic [2:0]         busy;
  logic [2:0]         pt_valid;
  logic [2:0]         pt_ready = '0;
  logic [2:0]         pt_blend;
  logic [2:0][1:0]    pt_level;
  logic [2:0]         pt_last;
  lane_point_t [0:0]  pt_one;
  lane_point_t [1:0]  pt_two;
  lane_point_t [2:0]  pt_three;
  int                 errors = 0;

  always #5 clk = ~clk;

  // DEVICES
  warp_agen #(.LANES(1)) dut_one (
    .clk (clk), .rst_n (rst_n), .reg_start (reg_start), .reg_level (reg_level),
    .cosv (cosv), .sinv (sinv), .tx (tx), .ty (ty), .blend_start (blend_start),
    .pose_c (pose_c), .pose_s (pose_s), .blend_dx0 (blend_dx0), .blend_dy0 (blend_dy0),
    .blend_abort (blend_abort), .busy (busy[0]), .pt_valid (pt_valid[0]), .pt_ready (pt_ready[0]), .pt_blend (pt_blend[0]),
    .pt_level (pt_level[0]), .pt_last (pt_last[0]), .pt (pt_one)
  );

  warp_agen #(.LANES(2)) dut_two (
    .clk (clk), .rst_n (rst_n), .reg_start (reg_start), .reg_level (reg_level),
    .cosv (cosv), .sinv (sinv), .tx (tx), .ty (ty), .blend_start (blend_start),
    .pose_c (pose_c), .pose_s (pose_s), .blend_dx0 (blend_dx0), .blend_dy0 (blend_dy0),
    .blend_abort (blend_abort), .busy (busy[1]), .pt_valid (pt_valid[1]), .pt_ready (pt_ready[1]), .pt_blend (pt_blend[1]),
    .pt_level (pt_level[1]), .pt_last (pt_last[1]), .pt (pt_two)
  );

  warp_agen #(.LANES(3)) dut_three (
    .clk (clk), .rst_n (rst_n), .reg_start (reg_start), .reg_level (reg_level),
    .cosv (cosv), .sinv (sinv), .tx (tx), .ty (ty), .blend_start (blend_start),
    .pose_c (pose_c), .pose_s (pose_s), .blend_dx0 (blend_dx0), .blend_dy0 (blend_dy0),
    .blend_abort (blend_abort), .busy (busy[2]), .pt_valid (pt_valid[2]), .pt_ready (pt_ready[2]), .pt_blend (pt_blend[2]),
    .pt_level (pt_level[2]), .pt_last (pt_last[2]), .pt (pt_three)
  );

  // REFERENCE
  function automatic void cos_sin(longint th, output longint c, output longint s);
    longint t2;
    t2 = (th * th) >>> 16;
    c = 16384 - ((t2 + 4) >>> 3);
    s = ((th + 2) >>> 2) - ((th * t2 * 43691 + (longint'(1) << 35)) >>> 36);
  endfunction

  logic   pass_blend;
  logic   full_speed;
  longint pass_level;
  longint width;
  longint height;

  function automatic void reference(longint x, longint y, output longint qx, output longint qy);
    longint u2;
    longint v2;
    longint dx;
    longint dy;
    if (pass_blend) begin
      dx = longint'(blend_dx0) + (x << 8);
      dy = longint'(blend_dy0) + (y << 8);
      qx = (longint'(127) << 13) + ((longint'(pose_c) * dx + longint'(pose_s) * dy) >>> 8);
      qy = (longint'(63) << 13) + ((-longint'(pose_s) * dx + longint'(pose_c) * dy) >>> 8);
    end else begin
      u2 = 2 * x - (width - 1);
      v2 = 2 * y - (height - 1);
      qx = ((width - 1) << 13) + (longint'(tx) << (4 + pass_level)) +
           ((longint'(cosv) * u2 - longint'(sinv) * v2) >>> 1);
      qy = ((height - 1) << 13) + (longint'(ty) << (4 + pass_level)) +
           ((longint'(sinv) * u2 + longint'(cosv) * v2) >>> 1);
    end
  endfunction

  // A coordinate that the generator clamped must stay far outside the window on
  // the same side; any other must be exact.
  function automatic bit coordinate_ok(longint exact, logic signed [31:0] value);
    longint limit;
    limit = longint'(1) << 29;
    if (exact >= -limit && exact <= limit) begin
      return longint'(value) == exact;
    end
    return (exact > 0) ? longint'(value) >= limit : longint'(value) <= -limit;
  endfunction

  // CHECKER, ONE PER LANE COUNT
  int beats_seen [3];
  int cycles_taken [3];

  task automatic check_pass(int n);
    int     lanes;
    int     expected_beats;
    longint row;
    longint column;
    longint qx;
    longint qy;
    lane_point_t p;
    lanes = n + 1;
    expected_beats = int'(height) * ((int'(width) + lanes - 1) / lanes);
    beats_seen[n] = 0;
    cycles_taken[n] = 0;
    row = 0;
    column = 0;
    while (beats_seen[n] < expected_beats) begin
      @(negedge clk);
      cycles_taken[n]++;
      if (cycles_taken[n] > 40000) begin
        $error("lanes %0d: pass did not finish", lanes);
        errors++;
        return;
      end
      pt_ready[n] = full_speed || ($urandom_range(0, 5) != 0);
      if (pt_valid[n] && pt_ready[n]) begin
        if (pt_blend[n] !== pass_blend || longint'(pt_level[n]) != pass_level ||
            pt_last[n] !== (beats_seen[n] == expected_beats - 1)) begin
          $error("lanes %0d beat %0d: blend, level or last differ", lanes, beats_seen[n]);
          errors++;
        end
        for (int k = 0; k < lanes; k++) begin
          p = (n == 0) ? pt_one[0] : (n == 1) ? pt_two[k] : pt_three[k];
          if (p.en !== (column + k < width)) begin
            $error("lanes %0d beat %0d lane %0d: enable differs", lanes, beats_seen[n], k);
            errors++;
          end
          if (column + k < width) begin
            reference(column + k, row, qx, qy);
            if (!coordinate_ok(qx, p.qx) || !coordinate_ok(qy, p.qy) ||
                longint'(p.x) != column + k || longint'(p.y) != row) begin
              $error("lanes %0d pass point (%0d,%0d): got %0d %0d, expected %0d %0d", lanes,
                     column + k, row, p.qx, p.qy, qx, qy);
              errors++;
            end
          end
        end
        beats_seen[n]++;
        column += lanes;
        if (column >= width) begin
          column = 0;
          row++;
        end
      end
    end
    @(negedge clk);
    pt_ready[n] = 1'b0;
    if (pt_valid[n]) begin
      $error("lanes %0d: a beat follows the last one", lanes);
      errors++;
    end
  endtask

  // FIRST BEAT
  // Cycles from the start to the first beat, counted from the edge that takes the
  // start. A registration pass keeps the figure of the release before the setup
  // moved onto the multiplier, and a blend gets its first beat four cycles sooner.
  localparam int REGISTRATION_FIRST_BEAT = 6;
  localparam int BLEND_FIRST_BEAT = 11;

  task automatic first_beat_time(bit blend);
    int cycles;
    cycles = 1;
    while (pt_valid[0] !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles != (blend ? BLEND_FIRST_BEAT : REGISTRATION_FIRST_BEAT)) begin
      $error("%s pass: first beat %0d cycles after the start", blend ? "blend" : "registration", cycles);
      errors++;
    end
  endtask

  // PASSES
  // The first passes take every beat at once, which shows the generator's own rate.
  task automatic run_pass(bit blend, int level);
    pass_blend = blend;
    full_speed = (pass_count < 6);
    pass_count++;
    pass_level = blend ? 2 : level;
    width = blend ? 64 : (32 << level);
    height = blend ? 64 : (16 << level);
    @(negedge clk);
    if (blend) begin
      blend_start = 1'b1;
    end else begin
      reg_start = 1'b1;
      reg_level = 2'(level);
    end
    @(negedge clk);
    blend_start = 1'b0;
    reg_start = 1'b0;
    fork
      check_pass(0);
      check_pass(1);
      check_pass(2);
      first_beat_time(blend);
    join
    repeat (2) @(negedge clk);
    if (busy !== 3'b000) begin
      $error("busy stays high after the pass");
      errors++;
    end
  endtask

  // ABORTED BLEND PASSES
  // A fabric reset is seen by the tile blender at an edge, which moves it to its first
  // slot, so the offsets change after that edge. The pass runs out unchecked and its
  // beats are only counted. A blend pass after it must hold its offsets again.
  task automatic run_aborted_blend(int abort_cycle);
    int beats [3];
    int cycles;
    @(negedge clk);
    blend_start = 1'b1;
    for (int cycle = 0; cycle <= abort_cycle + 1; cycle++) begin
      if (cycle == abort_cycle) begin
        blend_abort = 1'b1;
      end
      if (cycle == abort_cycle + 1) begin
        blend_dx0 = blend_dx0 + 32'sd262144;
        blend_dy0 = ~blend_dy0;
      end
      @(negedge clk);
      blend_start = 1'b0;
    end
    blend_abort = 1'b0;
    beats = '{0, 0, 0};
    cycles = 0;
    pt_ready = 3'b111;
    while (busy !== 3'b000 && cycles < 10000) begin
      for (int n = 0; n < 3; n++) begin
        beats[n] += int'(pt_valid[n]);
      end
      @(negedge clk);
      cycles++;
    end
    pt_ready = 3'b000;
    if (beats[0] != 4096 || beats[1] != 2048 || beats[2] != 1408) begin
      $error("aborted pass at cycle %0d: %0d %0d %0d beats", abort_cycle, beats[0], beats[1], beats[2]);
      errors++;
    end
    $display("aborted blend pass, fabric reset seen %0d cycles after the start: %0d %0d %0d beats",
             abort_cycle, beats[0], beats[1], beats[2]);
  endtask

  longint c;
  longint s;
  real    angle;
  int     pass_count = 0;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Every output holds its reset value until the first pass.
    repeat (2) @(negedge clk);
    if (pt_valid !== 3'b000 || busy !== 3'b000 || pt_last !== 3'b000 || pt_one !== '0 || pt_two !== '0 ||
        pt_three !== '0) begin
      $error("an output is not at its reset value before the first pass");
      errors++;
    end

    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass % 2 == 0) begin
        longint th;
        th = (pass < 6) ? 0 : longint'($urandom_range(0, 16384)) - 8192;
        cos_sin(th, c, s);
        cosv = 16'(c);
        sinv = 16'(s);
        tx = (pass % 8 == 2) ? 16'sd32767 : 16'($signed($urandom_range(0, 16384)) - 8192);
        ty = (pass % 8 == 2) ? -16'sd32768 : 16'($signed($urandom_range(0, 8192)) - 4096);
        run_pass(1'b0, pass % 3);
      end else begin
        // Poses over a full turn, with the exact quarter turns among them.
        angle = (pass < 9) ? 1.5707963267948966 * (pass / 2) : 6.283185307179586 * $urandom_range(0, 9999) / 10000.0;
        pose_c = 16'($rtoi($floor(16384.0 * $cos(angle) + 0.5)));
        pose_s = 16'($rtoi($floor(16384.0 * $sin(angle) + 0.5)));
        // Two passes take the ends of every input range.
        if (pass == 19 || pass == 29) begin
          pose_c = (pass == 19) ? -16'sd32768 : 16'sd32767;
          pose_s = -16'sd32768;
          blend_dx0 = (pass == 19) ? 32'h8000_0000 : 32'h7fff_ffff;
          blend_dy0 = (pass == 19) ? 32'h7fff_ffff : 32'h8000_0000;
        end else if (pass % 10 == 9) begin
          blend_dx0 = 32'($urandom());
          blend_dy0 = 32'($urandom());
        end else begin
          blend_dx0 = 32'($signed($urandom_range(0, 2200000)) - 1100000);
          blend_dy0 = 32'($signed($urandom_range(0, 2200000)) - 1100000);
        end
        run_pass(1'b1, 2);
      end
      $display("pass %0d %s: cycles %0d %0d %0d for %0d %0d %0d beats", pass, pass_blend ? "blend" : "registration",
               cycles_taken[0], cycles_taken[1], cycles_taken[2], beats_seen[0], beats_seen[1], beats_seen[2]);
    end
    run_aborted_blend(0);
    run_aborted_blend(3);
    run_aborted_blend(8);
    run_pass(1'b1, 2);
    $display("blend pass after the aborted ones: cycles %0d %0d %0d for %0d %0d %0d beats", cycles_taken[0],
             cycles_taken[1], cycles_taken[2], beats_seen[0], beats_seen[1], beats_seen[2]);

    // RESET OF THE OUTPUT BEAT
    // The output beat is cleared by a reset and reads zero until the next pass,
    // in every cycle and not only while it is valid. The last pass left a beat.
    @(negedge clk);
    if (pt_one == '0 || pt_two == '0 || pt_three == '0) begin
      $error("the last pass left a zero beat, so the reset check sees nothing");
      errors++;
    end
    rst_n = 1'b0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge clk);
      if (cycle == 2) begin
        rst_n = 1'b1;
      end
      if (pt_one !== '0 || pt_two !== '0 || pt_three !== '0 || pt_valid !== 3'b000 || busy !== 3'b000) begin
        $error("output beat not clear %0d cycles into a reset", cycle + 1);
        errors++;
      end
    end
    run_pass(1'b0, 2);
    $display("pass after reset: cycles %0d %0d %0d for %0d %0d %0d beats", cycles_taken[0],
             cycles_taken[1], cycles_taken[2], beats_seen[0], beats_seen[1], beats_seen[2]);

    $display("warp_agen_tb: %0d passes, %0d errors", PASSES, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
