// Unit testbench of the sequencer against behavioural neighbours and a set model.
module seq_ctrl_tb #(
  parameter int LANES = 2
);
  import efov_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  cfg_t               cfg_active;
  logic               cap_allow;
  logic               cap_set;
  logic               cap_start;
  logic               cap_done;
  logic               cap_fail;
  logic               cap_drop;
  logic               ref_set;
  logic               reg_start;
  logic [1:0]         reg_level;
  logic               acc_clear;
  logic               acc_done;
  logic [13:0]        acc_nmasked;
  logic               first_read;
  logic               last_read;
  logic               solver_init;
  logic               iter_start;
  logic [4:0]         singular_log2;
  logic [7:0]         conv_t;
  logic [7:0]         conv_theta;
  logic               iter_done;
  logic               singular;
  logic               converged;
  logic               clamped;
  logic signed [15:0] tx;
  logic signed [15:0] ty;
  logic signed [15:0] th;
  logic               pose_first;
  logic               pose_start;
  logic               pose_done;
  pose_t              pose;
  logic               res_valid;
  logic               res_ready;
  logic               res_sent;
  logic [7:0][31:0]   res_words;
  logic               blend_active;
  logic               blend_set;
  logic [15:0]        blend_frame;
  logic [2:0]         feather_log2;
  logic               blend_end;
  logic               fab_in_reset;
  logic               warp_busy;
  logic               frame_pending;
  logic               pix_in_reset;
  logic               pyr_idle;
  logic               solver_idle;
  logic               tile_pending;
  logic               blend_idle;
  logic               lanes_clk_en;
  logic               solver_clk_en;
  logic               pyr_clk_en;
  logic               blend_clk_en;
  logic               seq_clk_en;
  logic               banks_clk_en;
  logic               seq_clk;

  assign seq_clk = clk;

  seq_ctrl #(.LANES(LANES)) dut (.*);

  function automatic void fail(input string what);
    $error("seq_ctrl_tb: cycle %0d: %s", cycle, what);
    errors++;
  endfunction

  // KNOBS
  int frame_gap_min = 50;
  int frame_gap_max = 4000;
  int capture_min = 40;
  int capture_max = 600;
  int capture_fail_pct = 8;
  int back_to_back_pct = 10;
  int truncate_pct = 5;
  int pass_len_min = 20;
  int pass_len_max = 300;
  int drain_max = 30;
  int solve_min = 5;
  int solve_max = 90;
  int singular_pct = 8;
  int converged_pct = 20;
  int blend_min = 100;
  int blend_max = 3000;
  int fab_reset_pct = 10;
  int fab_wait_permille = 2;
  int fab_result_permille = 60;
  int ready_pct = 60;
  int config_pct = 2;
  bit frames_on = 1'b0;
  bit drop_storm = 1'b0;

  // SET MODEL
  typedef struct {
    int   number;
    bit   valid;
    cfg_t cfg;
  } set_model_t;

  set_model_t set_model [2];
  int         accepted;
  int         pend_number;
  bit         pend_first;
  bit         pend_set;
  bit         pend_valid;
  bit         newest_model;
  bit         reg_running;
  bit         reg_cur;
  bit         blend_running;
  bit         blend_model_set;
  int         work_number;
  bit         work_set;
  int         drop_model;
  int         drop_before_edge;

  // coverage of the cases the bench must reach
  int seen_drop;
  int seen_fail;
  int seen_truncate;
  int seen_skip;
  int seen_singular;
  int seen_converged_full;
  int seen_fab_end;
  int seen_first;
  int seen_registration;
  int seen_packets;
  int seen_back_to_back;
  int seen_fab_result;
  int seen_fab_waiting;
  int seen_blends;

  function automatic bit set_needed(input bit s);
    set_needed = 1'b0;
    if (set_model[s].valid && s == newest_model) begin
      set_needed = 1'b1;
    end
    if (pend_valid && s == pend_set) begin
      set_needed = 1'b1;
    end
    if (reg_running && !pose_start) begin
      set_needed = 1'b1;
    end
    if (pend_valid && !pend_first && s != pend_set) begin
      set_needed = 1'b1;
    end
    if (blend_running && s == blend_model_set) begin
      set_needed = 1'b1;
    end
  endfunction

  // FRAME STREAM AND PYRAMID BUILDER
  int   frame_timer;
  bit   capturing;
  bit   capture_set;
  int   capture_timer;
  int   storm_left;
  bit   frame_request;

  always @(posedge clk) begin
    logic n_start;
    logic n_done;
    logic n_fail;
    logic n_drop;
    logic n_idle;
    bit   ending;
    bit   consumed;
    if (!rst_n) begin
      frame_pending <= 1'b0;
      cap_start     <= 1'b0;
      cap_done      <= 1'b0;
      cap_fail      <= 1'b0;
      cap_drop      <= 1'b0;
      pyr_idle      <= 1'b1;
      pix_in_reset  <= 1'b0;
      capturing      = 1'b0;
      frame_timer    = 20;
    end else begin
      n_start = 1'b0;
      n_done  = 1'b0;
      n_fail  = 1'b0;
      n_drop  = 1'b0;
      ending  = 1'b0;

      // capture end
      if (capturing) begin
        capture_timer--;
        if (capture_timer <= 0) begin
          ending    = 1'b1;
          capturing = 1'b0;
          if ($urandom_range(99) < capture_fail_pct) begin
            n_fail = 1'b1;
            seen_fail++;
          end else begin
            n_done = 1'b1;
            if (frames_on && (accepted == 0 || $urandom_range(99) < back_to_back_pct)) begin
              frame_pending <= 1'b1;
              seen_back_to_back++;
            end
            accepted++;
            set_model[capture_set].number = accepted;
            set_model[capture_set].valid  = 1'b1;
            if (pend_valid) begin
              fail("a window completed while another waits for registration");
            end
            pend_valid  = 1'b1;
            newest_model = capture_set;
            pend_number = accepted;
            pend_set    = capture_set;
            pend_first  = !set_model[!capture_set].valid;
          end
        end else if (cap_set != capture_set) begin
          fail($sformatf("cap_set changed during a capture (timer %0d start %0b done %0b fail %0b state %0d)", capture_timer, cap_start, cap_done, cap_fail, dut.state));
        end
      end

      // frame start into the FIFO
      if (frame_request && !frame_pending) begin
        frame_pending <= 1'b1;
        frame_request  = 1'b0;
      end else if (frames_on && !frame_pending) begin
        frame_timer--;
        if (frame_timer <= 0) begin
          frame_pending <= 1'b1;
          frame_timer    = $urandom_range(frame_gap_max, frame_gap_min);
        end
      end

      // frame start taken only on an enabled edge, and held while the last
      // window write is presented, as the builder does
      consumed = 1'b0;
      if (frame_pending && pyr_clk_en && !ending && !cap_done) begin
        frame_pending <= 1'b0;
        consumed = 1'b1;
        if (capturing) begin
          n_fail    = 1'b1;
          capturing = 1'b0;
          seen_truncate++;
        end
        if (cap_allow) begin
          if (set_needed(cap_set)) begin
            fail($sformatf("capture allowed into set %0d while it is needed (newest %0d valid %0b%0b pend %0b/%0b/%0d reg %0b blend %0b/%0d done %0b)",
                           cap_set, newest_model, set_model[1].valid, set_model[0].valid, pend_valid, pend_first, pend_set, reg_running, blend_running, blend_model_set, cap_done));
          end
          n_start     = 1'b1;
          capturing   = 1'b1;
          capture_set = cap_set;
          capture_timer = $urandom_range(capture_max, capture_min);
          set_model[cap_set].valid = 1'b0;
          set_model[cap_set].cfg   = cfg_active;
        end else begin
          if (!set_needed(cap_set)) begin
            fail($sformatf("window dropped while set %0d is free", cap_set));
          end
          n_drop = 1'b1;
          seen_drop++;
        end
      end

      // frame starts back to back while the target set is busy
      if (drop_storm && storm_left > 0 && (consumed || !frame_pending)) begin
        frame_pending <= 1'b1;
        storm_left--;
      end

      n_idle = !capturing;
      if ((n_start != cap_start || n_done != cap_done || n_fail != cap_fail ||
           n_drop != cap_drop || n_idle != pyr_idle) && !pyr_clk_en) begin
        fail("pyramid builder output changed with its clock stopped");
      end
      cap_start <= n_start;
      cap_done  <= n_done;
      cap_fail  <= n_fail;
      cap_drop  <= n_drop;
      pyr_idle  <= n_idle;
    end
  end

  // CONFIGURATION CHANGES
  // A configuration packet and a frame start are separate beats of one stream,
  // so the configuration never changes around a capture start.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_active <= CFG_RESET;
    end else if (!frame_pending && !cap_start && $urandom_range(999) < config_pct * 10) begin
      cfg_t c;
      c = cfg_active;
      c.iter_quarter  = 4'($urandom_range(3));
      c.iter_half     = 4'($urandom_range(3));
      c.iter_full     = 4'($urandom_range(4));
      c.conv_t        = 8'($urandom);
      c.conv_theta    = 8'($urandom);
      c.singular_log2 = 5'($urandom);
      c.feather_log2  = 3'($urandom);
      c.crop_x        = 8'($urandom);
      c.crop_y        = 12'($urandom);
      cfg_active <= c;
    end
  end

  // REGISTRATION MODEL
  cfg_t        reg_cfg;
  int          model_level;
  bit          model_done;
  int          model_count [3];
  bit          model_singular;
  bit          model_converged;
  bit          model_clamped;
  int          model_nmasked;
  int          last_read_at;
  bit          gap_open;
  int          first_read_at;
  int          model_turnaround;
  int          model_lane_cycles;
  logic [7:0][31:0] expect_words;
  bit          expect_valid;

  function automatic int level_limit(input cfg_t c, input int level);
    case (level)
      0:       level_limit = int'(c.iter_quarter);
      1:       level_limit = int'(c.iter_half);
      default: level_limit = int'(c.iter_full);
    endcase
  endfunction

  // next level with work, or 3 when registration is over
  function automatic int next_level(input cfg_t c, input int from);
    int level;
    level = from;
    while (level < 3 && level_limit(c, level) == 0) begin
      level++;
    end
    next_level = level;
  endfunction

  function automatic void model_level_end();
    int level;
    level = next_level(reg_cfg, model_level + 1);
    if (model_level < 2 && level > model_level + 1) begin
      seen_skip++;
    end
    model_level = level;
    model_done  = (level == 3);
  endfunction

  // LANES: WARP GENERATOR, FETCH AND ACCUMULATORS
  int  pass_phase;
  int  pass_timer;
  int  pass_len;
  int  blend_warp_timer;
  bit  storm_pass;

  always @(posedge clk) begin
    logic        n_first;
    logic        n_last;
    logic        n_done;
    logic [13:0] n_nmasked;
    logic        n_busy;
    if (!rst_n) begin
      first_read  <= 1'b0;
      last_read   <= 1'b0;
      acc_done    <= 1'b0;
      acc_nmasked <= 14'd0;
      warp_busy   <= 1'b0;
      pass_phase   = 0;
      blend_warp_timer = 0;
    end else begin
      n_first   = 1'b0;
      n_last    = 1'b0;
      n_done    = 1'b0;
      n_nmasked = acc_nmasked;
      n_busy    = warp_busy;

      if (reg_start !== acc_clear) begin
        fail("reg_start and acc_clear differ");
      end
      if (reg_start) begin
        if (!lanes_clk_en) begin
          fail("reg_start with the lane clock stopped");
        end
        if (!reg_running || model_done) begin
          fail("unexpected pass start");
        end else if (int'(reg_level) != model_level) begin
          fail($sformatf("pass at level %0d, model at %0d", reg_level, model_level));
        end
        if (pass_phase != 0) begin
          fail("pass start during a pass");
        end
        if (ref_set == reg_cur) begin
          fail("reference and current sets are the same");
        end
        pass_phase = 1;
        pass_timer = $urandom_range(12, 2);
        pass_len   = $urandom_range(pass_len_max, pass_len_min);
        if (storm_pass && reg_level == LEVEL_FULL) begin
          pass_len = 66000;
        end
        n_busy = 1'b1;
      end else begin
        case (pass_phase)
          1: begin
            pass_timer--;
            if (pass_timer <= 0) begin
              n_first = 1'b1;
              if (gap_open) begin
                if (cycle - last_read_at > model_turnaround) begin
                  model_turnaround = cycle - last_read_at;
                end
              end
              gap_open      = 1'b0;
              first_read_at = cycle;
              if (pass_len == 0) begin
                n_last       = 1'b1;
                n_busy       = 1'b0;
                last_read_at = cycle;
                gap_open     = 1'b1;
                pass_phase   = 3;
                pass_timer   = $urandom_range(drain_max, 1);
                if (model_level == 2 && LANES > model_lane_cycles) begin
                  model_lane_cycles = LANES;
                end
              end else begin
                pass_phase = 2;
                pass_timer = pass_len;
              end
            end
          end
          2: begin
            pass_timer--;
            if (pass_timer <= 0) begin
              n_last       = 1'b1;
              n_busy       = 1'b0;
              last_read_at = cycle;
              gap_open     = 1'b1;
              if (model_level == 2 && (cycle - first_read_at + 1) * LANES > model_lane_cycles) begin
                model_lane_cycles = (cycle - first_read_at + 1) * LANES;
              end
              pass_phase = 3;
              pass_timer = $urandom_range(drain_max, 1);
            end
          end
          3: begin
            pass_timer--;
            if (pass_timer <= 0) begin
              n_done     = 1'b1;
              n_nmasked  = 14'($urandom);
              pass_phase = 0;
              if (model_level == 2) begin
                model_nmasked = int'(n_nmasked);
              end
            end
          end
          default: begin
          end
        endcase
      end

      // tiles keep the warp generator busy now and then
      if (blend_active && pass_phase == 0) begin
        if (blend_warp_timer > 0) begin
          blend_warp_timer--;
          n_busy = (blend_warp_timer != 0);
        end else if ($urandom_range(99) < 3) begin
          blend_warp_timer = $urandom_range(60, 5);
          n_busy = 1'b1;
        end
      end else if (pass_phase == 0 && blend_warp_timer > 0) begin
        // a tile outlives its blend after a fabric reset
        blend_warp_timer--;
        n_busy = (blend_warp_timer != 0);
      end

      if ((n_first != first_read || n_last != last_read || n_done != acc_done ||
           n_nmasked != acc_nmasked || n_busy != warp_busy) && !lanes_clk_en) begin
        fail("lane group output changed with its clock stopped");
      end
      if (warp_busy && !lanes_clk_en) begin
        fail("lane clock stopped while the warp generator is busy");
      end
      first_read  <= n_first;
      last_read   <= n_last;
      acc_done    <= n_done;
      acc_nmasked <= n_nmasked;
      warp_busy   <= n_busy;
    end
  end

  // SOLVER
  int solve_phase;
  int solve_timer;
  int solve_tail;
  int storm_solve;

  always @(posedge clk) begin
    logic               n_done;
    logic               n_singular;
    logic               n_converged;
    logic               n_clamped;
    logic signed [15:0] n_tx;
    logic signed [15:0] n_ty;
    logic signed [15:0] n_th;
    logic               n_pose_done;
    pose_t              n_pose;
    logic               n_idle;
    if (!rst_n) begin
      iter_done   <= 1'b0;
      singular    <= 1'b0;
      converged   <= 1'b0;
      clamped     <= 1'b0;
      tx          <= 16'sd0;
      ty          <= 16'sd0;
      th          <= 16'sd0;
      pose_done   <= 1'b0;
      pose        <= POSE_FIRST;
      solver_idle <= 1'b1;
      solve_phase  = 0;
      solve_tail   = 0;
      reg_running  = 1'b0;
      expect_valid = 1'b0;
    end else begin
      n_done      = 1'b0;
      n_singular  = singular;
      n_converged = converged;
      n_clamped   = clamped;
      n_tx        = tx;
      n_ty        = ty;
      n_th        = th;
      n_pose_done = 1'b0;
      n_pose      = pose;

      if ((solver_init || iter_start || pose_first || pose_start) && !solver_clk_en) begin
        fail("solver command with the solver clock stopped");
      end

      // registration start
      if (solver_init) begin
        if (!pend_valid || pend_first) begin
          fail("registration without a waiting window");
        end
        if (blend_running || warp_busy) begin
          fail("registration while the lanes blend");
        end
        seen_registration++;
        reg_running     = 1'b1;
        pend_valid      = 1'b0;
        reg_cur         = pend_set;
        work_number     = pend_number;
        work_set        = pend_set;
        reg_cfg         = set_model[pend_set].cfg;
        model_level     = next_level(reg_cfg, 0);
        model_done      = (model_level == 3);
        model_count     = '{0, 0, 0};
        model_singular  = 1'b0;
        model_converged = 1'b0;
        model_nmasked   = 0;
        model_turnaround  = 0;
        model_lane_cycles = 0;
        gap_open        = 1'b0;
        n_clamped       = 1'b0;
        n_tx            = 16'sd0;
        n_ty            = 16'sd0;
        n_th            = 16'sd0;
        // R1: the reference is the previous accepted window
        if (set_model[ref_set].number != pend_number - 1 || !set_model[ref_set].valid) begin
          fail($sformatf("frame %0d registers against frame %0d", pend_number,
                         set_model[ref_set].number));
        end
        if (set_model[!ref_set].number != pend_number) begin
          fail("current set does not hold the frame to register");
        end
      end

      if (iter_start) begin
        if (!reg_running || model_done || int'(reg_level) != model_level) begin
          fail("unexpected solver iteration");
        end
        if (singular_log2 != reg_cfg.singular_log2 || conv_t != reg_cfg.conv_t ||
            conv_theta != reg_cfg.conv_theta) begin
          fail("solver settings differ from the frame's snapshot");
        end
        solve_phase = 1;
        solve_timer = $urandom_range(solve_max, solve_min);
        if (storm_solve > 0) begin
          solve_timer = storm_solve;
        end
      end

      if (pose_start) begin
        if (!reg_running || !model_done) begin
          fail("pose composition before registration ends");
        end
        reg_running = 1'b0;
        solve_phase = 2;
        solve_timer = $urandom_range(30, 1);
      end

      if (pose_first) begin
        if (!pend_valid || !pend_first) begin
          fail("first pose without a first window");
        end
        seen_first++;
        pend_valid   = 1'b0;
        work_number  = pend_number;
        work_set     = pend_set;
        expect_words = '0;
        expect_words[0] = {8'h5e, 8'h01, 16'(pend_number)};
        expect_words[3] = {POSE_FIRST.s, POSE_FIRST.c};
        expect_words[4] = POSE_FIRST.ox;
        expect_words[5] = POSE_FIRST.oy;
        expect_valid    = 1'b1;
        // junk on the solver outputs that the first packet must not show
        n_tx = 16'($urandom);
        n_th = 16'($urandom);
        n_pose.ox = 32'($urandom);
      end

      case (solve_phase)
        1: begin
          solve_timer--;
          if (solve_timer <= 0) begin
            int limit;
            bit ends;
            solve_phase = 0;
            n_done      = 1'b1;
            n_singular  = ($urandom_range(99) < singular_pct);
            n_converged = ($urandom_range(99) < converged_pct);
            n_clamped   = clamped | ($urandom_range(99) < 5);
            n_tx        = 16'($urandom);
            n_ty        = 16'($urandom);
            if (!n_singular) begin
              n_th = 16'($urandom);
            end
            model_count[model_level]++;
            limit = level_limit(reg_cfg, model_level);
            ends  = 1'b0;
            if (n_singular) begin
              model_singular = 1'b1;
              seen_singular++;
              ends = 1'b1;
            end else if (n_converged) begin
              if (model_level == 2) begin
                model_converged = 1'b1;
                seen_converged_full++;
              end
              ends = 1'b1;
            end else if (model_count[model_level] == limit) begin
              ends = 1'b1;
            end
            if (ends) begin
              model_level_end();
            end
          end
        end
        2: begin
          solve_timer--;
          if (solve_timer <= 0) begin
            solve_phase = 0;
            n_pose_done = 1'b1;
            n_pose.c  = 16'($urandom);
            n_pose.s  = 16'($urandom);
            n_pose.ox = 32'($urandom);
            n_pose.oy = 32'($urandom);
            model_clamped = n_clamped;
            expect_words = '0;
            expect_words[0] = {8'h5e, 4'h0, model_clamped, model_converged, model_singular, 1'b0,
                               16'(work_number)};
            expect_words[1] = {n_ty, n_tx};
            expect_words[2] = {4'h0, 4'(model_count[2]), 4'(model_count[1]), 4'(model_count[0]), n_th};
            expect_words[3] = {n_pose.s, n_pose.c};
            expect_words[4] = n_pose.ox;
            expect_words[5] = n_pose.oy;
            expect_words[6] = {8'(model_turnaround > 255 ? 255 : model_turnaround), 10'd0,
                               14'(model_nmasked)};
            expect_words[7] = {16'(model_lane_cycles > 65535 ? 65535 : model_lane_cycles), 16'd0};
            expect_valid    = 1'b1;
          end
        end
        default: begin
        end
      endcase

      if (n_done || n_pose_done) begin
        solve_tail = $urandom_range(60, 0);
      end else if (solve_tail > 0) begin
        solve_tail--;
      end
      n_idle = (solve_phase == 0 && solve_tail == 0);
      if ((n_done != iter_done || n_singular != singular || n_converged != converged ||
           n_clamped != clamped || n_tx != tx || n_ty != ty || n_th != th ||
           n_pose_done != pose_done || n_pose != pose || n_idle != solver_idle) &&
          !solver_clk_en) begin
        fail("solver output changed with its clock stopped");
      end
      iter_done   <= n_done;
      singular    <= n_singular;
      converged   <= n_converged;
      clamped     <= n_clamped;
      tx          <= n_tx;
      ty          <= n_ty;
      th          <= n_th;
      pose_done   <= n_pose_done;
      pose        <= n_pose;
      solver_idle <= n_idle;
    end
  end

  // RESULT STREAM
  // A taken packet leaves the port after a random time, and res_sent reports an
  // empty queue. A fabric reset loses a packet that has not left, and the frame
  // of a lost packet must not be blended.
  bit               res_seen;
  logic [7:0][31:0] res_held;
  int               last_packet_number;
  bit               fab_reset_at_accept;
  bit               packet_out;
  bit               packet_lost;
  int               leave_timer;
  int               leave_max = 200;
  bit               sent_hold = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
      res_sent  <= 1'b1;
      res_seen   = 1'b0;
      packet_out  = 1'b0;
      packet_lost = 1'b0;
      drop_model       = 0;
      drop_before_edge = 0;
    end else begin
      if (packet_out && fab_in_reset) begin
        packet_out  = 1'b0;
        packet_lost = 1'b1;
      end else if (packet_out && !sent_hold) begin
        if (leave_timer == 0) begin
          packet_out = 1'b0;
        end else begin
          leave_timer--;
        end
      end
      if (res_valid && !res_seen) begin
        res_seen = 1'b1;
        res_held = res_words;
        if (!expect_valid) begin
          fail("result packet with none expected");
        end
        expect_words[7][15:0] = 16'(drop_before_edge);
      end else if (res_valid && res_words != res_held) begin
        fail("result words changed while offered");
      end
      if (res_valid && res_ready) begin
        for (int w = 0; w < 8; w++) begin
          if (res_words[w] !== expect_words[w]) begin
            fail($sformatf("result word %0d is %08h, expected %08h", w, res_words[w],
                           expect_words[w]));
          end
        end
        expect_valid       = 1'b0;
        res_seen           = 1'b0;
        fab_reset_at_accept = fab_in_reset;
        last_packet_number = int'(res_words[0][15:0]);
        seen_packets++;
        packet_out  = 1'b1;
        packet_lost = 1'b0;
        leave_timer = $urandom_range(leave_max, 0);
      end
      res_ready <= ($urandom_range(99) < ready_pct);
      res_sent  <= !packet_out && !fab_in_reset;

      // dropped count as the DUT holds it
      drop_before_edge = drop_model;
      drop_model = drop_model + int'(cap_drop) + int'(cap_fail);
      if (drop_model > 65535) begin
        drop_model = 65535;
      end
    end
  end

  // TILE BLENDER AND FABRIC
  int  blend_timer;
  bit  blend_by_reset;
  int  fab_timer;
  bit  reports_reset;
  int  drain_timer;
  bit  fab_reset_request = 1'b0;

  always @(posedge clk) begin
    logic n_end;
    logic n_idle;
    if (!rst_n) begin
      blend_end     <= 1'b0;
      blend_idle    <= 1'b1;
      fab_in_reset  <= 1'b0;
      tile_pending  <= 1'b0;
      blend_running  = 1'b0;
      fab_timer      = 0;
      drain_timer    = 0;
    end else begin
      n_end  = 1'b0;
      n_idle = blend_idle;

      if (blend_active) begin
        if (!blend_clk_en || !lanes_clk_en) begin
          fail("blend with the blend or lane clock stopped");
        end
        if (!blend_running) begin
          if (fab_reset_at_accept) begin
            fail("blend starts while the fabric is in reset");
          end
          blend_running   = 1'b1;
          blend_model_set = blend_set;
          seen_blends++;
          if (packet_out) begin
            fail("blend starts before its result packet has left the port");
          end
          if (packet_lost) begin
            fail("blend of a frame whose result packet a fabric reset lost");
          end
          if (blend_frame != 16'(work_number) || last_packet_number != work_number) begin
            fail("blend starts for another frame than the last result packet");
          end
          if (set_model[blend_set].number != work_number) begin
            fail("blend set does not hold the frame");
          end
          if (feather_log2 != (set_model[blend_set].cfg.feather_log2 > 4 ? 3'd4 :
                               set_model[blend_set].cfg.feather_log2)) begin
            fail("feather differs from the frame's snapshot");
          end
          blend_timer    = $urandom_range(blend_max, blend_min);
          blend_by_reset = ($urandom_range(99) < fab_reset_pct);
          n_idle         = 1'b0;
        end else if (blend_timer > 0) begin
          blend_timer--;
          if (blend_timer == 0) begin
            if (blend_by_reset) begin
              fab_in_reset <= 1'b1;
              fab_timer     = $urandom_range(40, 3);
              reports_reset = $urandom_range(1);
              seen_fab_end++;
            end else begin
              n_end  = blend_clk_en;
              n_idle = 1'b1;
            end
          end else if ($urandom_range(99) < 2) begin
            tile_pending <= 1'b1;
          end
        end
      end else if (blend_running) begin
        blend_running = 1'b0;
        drain_timer   = blend_by_reset ? $urandom_range(80, 0) : 0;
        n_idle        = (drain_timer == 0);
      end else if (drain_timer > 0) begin
        // the tile in the lanes at the fabric reset drains
        drain_timer--;
        n_idle = (drain_timer == 0);
      end

      // fabric reset while a result is offered
      if (res_valid && !fab_in_reset && fab_timer == 0 && $urandom_range(999) < fab_result_permille) begin
        fab_in_reset <= 1'b1;
        fab_timer     = $urandom_range(40, 3);
        seen_fab_result++;
      end

      // fabric reset while a taken result waits at the port
      if ((fab_reset_request || (packet_out && $urandom_range(999) < fab_wait_permille)) && !fab_in_reset
          && fab_timer == 0) begin
        fab_in_reset <= 1'b1;
        fab_timer     = $urandom_range(40, 3);
        fab_reset_request = 1'b0;
        seen_fab_waiting++;
      end

      // the blender may report a fabric reset as the blend's end
      if (fab_in_reset && blend_clk_en && blend_running && !blend_idle) begin
        n_end = reports_reset;
      end

      if (fab_timer > 0) begin
        fab_timer--;
        if (fab_timer == 0) begin
          fab_in_reset <= 1'b0;
        end
      end

      if (tile_pending && blend_clk_en) begin
        tile_pending <= 1'b0;
      end else if (frames_on && !blend_running && $urandom_range(9999) < 5) begin
        tile_pending <= 1'b1;
      end

      if ((n_end != blend_end || n_idle != blend_idle) && !blend_clk_en) begin
        fail("blender output changed with its clock stopped");
      end
      blend_end  <= n_end;
      blend_idle <= n_idle;
    end
  end

  // GATE AND HANDSHAKE CHECKS
  int frame_wait;
  int tile_wait;
  int lane_wait;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_pending && !pyr_clk_en) begin
        frame_wait++;
        if (frame_wait > 1) begin
          fail("frame beat waits for the pyramid clock more than a cycle");
        end
      end else begin
        frame_wait = 0;
      end
      if (res_valid && blend_active) begin
        fail("result offered while blending");
      end
      // a tile still in the lanes after a fabric reset needs their clock
      if (!blend_idle && !blend_active && !lanes_clk_en) begin
        lane_wait++;
        if (lane_wait > 1) begin
          fail("blender busy with the lane clock stopped");
        end
      end else begin
        lane_wait = 0;
      end
      if ((tile_pending || fab_in_reset) && !blend_clk_en) begin
        tile_wait++;
        if (tile_wait > 1) begin
          fail("tile beat or fabric reset waits for the blend clock more than a cycle");
        end
      end else begin
        tile_wait = 0;
      end
    end
  end

  // BLEND SET
  // blend_set names the set of the frame being blended. It moves only on the edge
  // that starts a blend, never while a result waits for the queue, nor for a result
  // that a fabric reset sends back to IDLE without a blend.
  logic blend_set_q    = 1'b0;
  logic blend_active_q = 1'b0;
  int   result_waits   = 0;
  int   set_changes    = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (blend_set !== blend_set_q) begin
        set_changes++;
        if (!blend_active || blend_active_q) begin
          fail("blend_set changed outside the start of a blend");
        end
      end
      if (res_valid && !res_ready) begin
        result_waits++;
      end
    end
    blend_set_q    <= blend_set;
    blend_active_q <= blend_active;
  end

  // SCENARIOS
  task automatic wait_quiet(input int limit);
    int waited;
    int still;
    waited = 0;
    still  = 0;
    while (still < 4 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (pend_valid || reg_running || blend_running || capturing || frame_pending ||
          expect_valid || pass_phase != 0 || solve_phase != 0 || res_valid || blend_active
          || packet_out) begin
        still = 0;
      end else begin
        still++;
      end
    end
    if (waited >= limit) begin
      fail("engine did not come to rest");
    end
  endtask

  task automatic check_gates_off();
    wait (!warp_busy && !fab_in_reset && !tile_pending && solver_idle && blend_idle);
    repeat (40) @(posedge clk);
    if (lanes_clk_en || solver_clk_en || pyr_clk_en || blend_clk_en) begin
      fail($sformatf("gates open at rest: lanes %0b solver %0b pyr %0b blend %0b", lanes_clk_en,
                     solver_clk_en, pyr_clk_en, blend_clk_en));
    end
  endtask

  task automatic send_frame();
    frame_request = 1'b1;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int s = 0; s < 2; s++) begin
      set_model[s].number = 0;
      set_model[s].valid  = 1'b0;
      set_model[s].cfg    = CFG_RESET;
    end
    accepted      = 0;
    pend_valid    = 1'b0;
    blend_running = 1'b0;
  endtask

  initial begin
    int seed;
    int packets_before;
    int blends_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    apply_reset();

    // all gates open after reset, closed once the hold time runs out
    if (!lanes_clk_en || !solver_clk_en || !pyr_clk_en || !blend_clk_en) begin
      fail("gates not open out of reset");
    end
    check_gates_off();

    // random traffic, frames often faster than the engine
    frames_on = 1'b1;
    repeat (300000) @(posedge clk);
    frames_on = 1'b0;
    wait_quiet(200000);
    check_gates_off();
    $display("seq_ctrl_tb: %0d lanes, %0d packets, %0d registrations, %0d first, %0d drops, %0d failed, %0d truncated",
             LANES, seen_packets, seen_registration, seen_first, seen_drop, seen_fail, seen_truncate);
    $display("seq_ctrl_tb: %0d skipped levels, %0d singular, %0d converged full, %0d blends ended by reset",
             seen_skip, seen_singular, seen_converged_full, seen_fab_end);
    $display("seq_ctrl_tb: %0d frame starts right after a window, %0d fabric resets at a result, %0d at a result waiting to leave",
             seen_back_to_back, seen_fab_result, seen_fab_waiting);

    // saturation: long full pass, slow solve, drop burst
    storm_pass  = 1'b1;
    storm_solve = 300;
    config_pct  = 0;
    @(posedge clk);
    cfg_active.iter_quarter = 4'd0;
    cfg_active.iter_half    = 4'd1;
    cfg_active.iter_full    = 4'd2;
    cfg_active.singular_log2 = 5'd3;
    singular_pct  = 0;
    converged_pct = 0;
    capture_fail_pct = 0;
    fab_reset_pct = 0;
    packets_before = seen_packets;
    send_frame();
    wait (reg_running);
    drop_storm = 1'b1;
    storm_left = 65540;
    wait_quiet(900000);
    drop_storm = 1'b0;
    storm_pass = 1'b0;
    storm_solve = 0;
    if (seen_packets != packets_before + 1) begin
      fail("saturation frame gave no packet");
    end
    check_gates_off();

    // core reset in mid-registration, then the first frame again
    singular_pct = 8;
    converged_pct = 20;
    send_frame();
    wait (pass_phase == 2);
    apply_reset();
    packets_before = seen_packets;
    seen_first = 0;
    send_frame();
    wait_quiet(20000);
    if (seen_first != 1 || seen_packets != packets_before + 1) begin
      fail("no first packet after core reset");
    end
    check_gates_off();

    // a result taken into the queue and held at the port holds the blend
    fab_reset_pct = 0;
    fab_wait_permille = 0;
    fab_result_permille = 0;
    packets_before = seen_packets;
    blends_before = seen_blends;
    sent_hold = 1'b1;
    send_frame();
    wait (packet_out);
    repeat (3000) @(posedge clk);
    if (seen_blends != blends_before || blend_active) begin
      fail("blend started with the result packet held at the port");
    end
    sent_hold = 1'b0;
    wait_quiet(20000);
    if (seen_packets != packets_before + 1 || seen_blends != blends_before + 1) begin
      fail("no blend once the held result packet left");
    end
    check_gates_off();

    // a fabric reset while the result waits at the port: the packet is lost and
    // the frame is not blended
    blends_before = seen_blends;
    sent_hold = 1'b1;
    send_frame();
    wait (packet_out);
    repeat (500) @(posedge clk);
    fab_reset_request = 1'b1;
    wait (!packet_out);
    sent_hold = 1'b0;
    wait_quiet(20000);
    if (!packet_lost || seen_blends != blends_before) begin
      fail("frame blended after a fabric reset lost its waiting result");
    end
    check_gates_off();

    if (seen_drop == 0 || seen_fail == 0 || seen_truncate == 0 || seen_skip == 0 ||
        seen_singular == 0 || seen_converged_full == 0 || seen_fab_end == 0 ||
        seen_back_to_back == 0 || seen_fab_result == 0 || seen_fab_waiting == 0) begin
      fail("random traffic missed a case");
    end
    $display("seq_ctrl_tb: %0d blend set changes, %0d cycles of a waiting result", set_changes,
             result_waits);
    if (set_changes < 10 || result_waits < 10) begin
      fail("too few blends and waiting results for the blend set check");
    end
    if (errors == 0) begin
      $display("seq_ctrl_tb: PASS");
    end else begin
      $display("seq_ctrl_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $finish;
  end

endmodule
