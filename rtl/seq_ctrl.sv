// Frame, level and iteration sequencer of the engine.
module seq_ctrl
  import efov_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               seq_clk,         // clk through the sequencer's root gate
  input  logic               rst_n,

  // CAPTURE
  input  cfg_t               cfg_active,
  output logic               cap_allow,
  output logic               cap_set,
  input  logic               cap_start,
  input  logic               cap_done,
  input  logic               cap_fail,
  input  logic               cap_drop,

  // REGISTRATION PASSES
  output logic               ref_set,
  output logic               reg_start,
  output logic [1:0]         reg_level,
  output logic               acc_clear,
  input  logic               acc_done,
  input  logic [13:0]        acc_nmasked,
  input  logic               first_read,
  input  logic               last_read,

  // SOLVER
  output logic               solver_init,
  output logic               iter_start,
  output logic [4:0]         singular_log2,
  output logic [7:0]         conv_t,
  output logic [7:0]         conv_theta,
  input  logic               iter_done,
  input  logic               singular,
  input  logic               converged,
  input  logic               clamped,
  input  logic signed [15:0] tx,
  input  logic signed [15:0] ty,
  input  logic signed [15:0] th,
  output logic               pose_first,
  output logic               pose_start,
  input  logic               pose_done,
  input  pose_t              pose,

  // RESULT PACKET
  output logic               res_valid,
  input  logic               res_ready,
  input  logic               res_sent,        // the queued packet has left the port
  output logic [7:0][31:0]   res_words,

  // BLENDING
  output logic               blend_active,
  output logic               blend_set,
  output logic [15:0]        blend_frame,
  output logic [2:0]         feather_log2,
  input  logic               blend_end,
  input  logic               fab_in_reset,
  input  logic               warp_busy,

  // ROOT CLOCK GATES
  input  logic               frame_pending,   // frame beat waiting for the pyramid builder
  input  logic               pix_in_reset,
  input  logic               pyr_idle,
  input  logic               solver_idle,
  input  logic               tile_pending,    // tile beat waiting for the blender
  input  logic               blend_idle,
  output logic               lanes_clk_en,
  output logic               solver_clk_en,
  output logic               pyr_clk_en,
  output logic               blend_clk_en,
  output logic               seq_clk_en,
  output logic               banks_clk_en
);

  typedef enum logic [3:0] {
    IDLE,
    FIRST,
    REG_INIT,
    LEVEL_CHECK,
    PASS_START,
    PASS_WAIT,
    SOLVE_START,
    SOLVE_WAIT,
    POSE_START,
    POSE_WAIT,
    RESULT,
    RESULT_WAIT,
    BLEND
  } state_t;

  // Gates stay open this many cycles after their unit goes idle, so registered
  // pulses clear and the lane pipeline drains before the clock stops.
  localparam logic [4:0] HOLD_CYCLES = 5'd31;

  // Snapshot fields that registration and blending read.
  typedef struct packed {
    logic [2:0] feather_log2;
    logic [4:0] singular_log2;
    logic [7:0] conv_theta;
    logic [7:0] conv_t;
    logic [3:0] iter_full;
    logic [3:0] iter_half;
    logic [3:0] iter_quarter;
  } work_cfg_t;

  state_t state;
  state_t state_next;

  // SET BOOKKEEPING
  logic             newest;
  logic             target;
  logic [1:0]       set_valid;
  work_cfg_t [1:0]  snapshot;
  logic [1:0][15:0] set_frame;
  logic [15:0]      frame_count;
  logic [15:0]      dropped;
  logic             pending;
  logic             pending_first;
  logic             pending_set;
  logic             cur_set;
  logic             set_needed;

  assign target = ~newest;

  assign cap_set   = target;
  assign cap_allow = ~set_needed;

  always_comb begin
    set_needed = 1'b0;
    if (pending && !pending_first) begin
      set_needed = 1'b1;
    end
    if (state inside {REG_INIT, LEVEL_CHECK, PASS_START, PASS_WAIT, SOLVE_START, SOLVE_WAIT}) begin
      set_needed = 1'b1;
    end
    if (blend_active && blend_set == target) begin
      set_needed = 1'b1;
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest        <= 1'b1;
      set_valid     <= 2'b00;
      snapshot[0]   <= CFG_RESET[35:0];
      snapshot[1]   <= CFG_RESET[35:0];
      set_frame[0]  <= 16'd0;
      set_frame[1]  <= 16'd0;
      frame_count   <= 16'd0;
      pending       <= 1'b0;
      pending_first <= 1'b0;
      pending_set   <= 1'b0;
    end else begin
      if (cap_start) begin
        set_valid[target] <= 1'b0;
        snapshot[target]  <= cfg_active[35:0];
      end

      // A window becomes the newest only once it is complete, so a failed or
      // dropped capture leaves the newest good frame in place.
      if (cap_done) begin
        newest            <= target;
        set_valid[target] <= 1'b1;
        set_frame[target] <= frame_count + 16'd1;
        frame_count       <= frame_count + 16'd1;
        pending           <= 1'b1;
        pending_first     <= ~set_valid[newest];
        pending_set       <= target;
      end else if (state == IDLE && state_next != IDLE) begin
        pending <= 1'b0;
      end
    end
  end

  // DROPPED WINDOWS
  logic [1:0]  drop_step;
  logic [16:0] dropped_sum;

  assign drop_step   = {1'b0, cap_drop} + {1'b0, cap_fail};
  assign dropped_sum = {1'b0, dropped} + {15'd0, drop_step};

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (drop_step != 2'd0) begin
      dropped <= dropped_sum[15:0] | {16{dropped_sum[16]}};
    end
  end

  // SNAPSHOT OF THE FRAME IN WORK
  logic [2:0][3:0] iter_count;
  logic [3:0]      iter_limit;

  assign singular_log2 = snapshot[cur_set].singular_log2;
  assign conv_t        = snapshot[cur_set].conv_t;
  assign conv_theta    = snapshot[cur_set].conv_theta;

  logic [3:0] iter_count_now;

  always_comb begin
    case (reg_level)
      LEVEL_QUARTER: begin
        iter_limit     = snapshot[cur_set].iter_quarter;
        iter_count_now = iter_count[0];
      end
      LEVEL_HALF: begin
        iter_limit     = snapshot[cur_set].iter_half;
        iter_count_now = iter_count[1];
      end
      default: begin
        iter_limit     = snapshot[cur_set].iter_full;
        iter_count_now = iter_count[2];
      end
    endcase
  end

  // Feather values 5 to 7 read as 4.
  logic [2:0] blend_feather;

  assign blend_feather = snapshot[blend_set].feather_log2;
  assign blend_frame   = set_frame[blend_set];
  assign feather_log2  = (blend_feather > 3'd4) ? 3'd4 : blend_feather;

  // REGISTRATION LOOP
  logic [3:0] iter_count_next;
  logic       count_reached;
  logic       level_last;
  logic       level_over;

  // The limit test is taken while the solver works, to keep it off the path
  // from the solver's done pulse.
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_reached <= 1'b0;
    end else if (state == SOLVE_START) begin
      count_reached <= (iter_count_next == iter_limit);
    end
  end

  assign iter_count_next = iter_count_now + 4'd1;
  assign level_last      = (reg_level == LEVEL_FULL);
  assign level_over      = singular || converged || count_reached;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pending && !warp_busy) begin
          state_next = pending_first ? FIRST : REG_INIT;
        end
      end
      FIRST: begin
        state_next = RESULT;
      end
      REG_INIT: begin
        state_next = LEVEL_CHECK;
      end
      LEVEL_CHECK: begin
        if (iter_limit != 4'd0) begin
          state_next = PASS_START;
        end else if (level_last) begin
          state_next = POSE_START;
        end
      end
      PASS_START: begin
        state_next = PASS_WAIT;
      end
      PASS_WAIT: begin
        if (acc_done) begin
          state_next = SOLVE_START;
        end
      end
      SOLVE_START: begin
        state_next = SOLVE_WAIT;
      end
      SOLVE_WAIT: begin
        if (iter_done) begin
          if (!level_over) begin
            state_next = PASS_START;
          end else if (level_last) begin
            state_next = POSE_START;
          end else begin
            state_next = LEVEL_CHECK;
          end
        end
      end
      POSE_START: begin
        state_next = POSE_WAIT;
      end
      POSE_WAIT: begin
        if (pose_done) begin
          state_next = RESULT;
        end
      end
      RESULT: begin
        if (res_ready) begin
          state_next = fab_in_reset ? IDLE : RESULT_WAIT;
        end
      end
      // Tiles are accepted only once the fabric has taken the whole result. A
      // fabric reset loses the packet, and the frame is not blended.
      RESULT_WAIT: begin
        if (fab_in_reset) begin
          state_next = IDLE;
        end else if (res_sent) begin
          state_next = BLEND;
        end
      end
      BLEND: begin
        if (blend_end || fab_in_reset) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  logic        frame_first;
  logic        flag_singular;
  logic        flag_converged;
  logic        flag_clamped;
  logic [13:0] last_nmasked;
  logic [15:0] res_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_set        <= 1'b0;
      ref_set        <= 1'b1;
      blend_set      <= 1'b0;
      reg_level      <= LEVEL_QUARTER;
      iter_count[0]  <= 4'd0;
      iter_count[1]  <= 4'd0;
      iter_count[2]  <= 4'd0;
      frame_first    <= 1'b0;
      flag_singular  <= 1'b0;
      flag_converged <= 1'b0;
      flag_clamped   <= 1'b0;
      last_nmasked   <= 14'd0;
      res_dropped    <= 16'd0;
    end else begin
      // work on a new frame
      if (state == IDLE && state_next != IDLE) begin
        cur_set        <= pending_set;
        ref_set        <= ~pending_set;
        frame_first    <= pending_first;
        reg_level      <= LEVEL_QUARTER;
        iter_count[0]  <= 4'd0;
        iter_count[1]  <= 4'd0;
        iter_count[2]  <= 4'd0;
        flag_singular  <= 1'b0;
        flag_converged <= 1'b0;
        flag_clamped   <= 1'b0;
        last_nmasked   <= 14'd0;
      end

      // skipped level
      if (state == LEVEL_CHECK && iter_limit == 4'd0 && !level_last) begin
        reg_level <= reg_level + 2'd1;
      end

      if (state == PASS_WAIT && acc_done && level_last) begin
        last_nmasked <= acc_nmasked;
      end

      // iteration end
      if (state == SOLVE_WAIT && iter_done) begin
        iter_count[reg_level] <= iter_count_next;
        if (singular) begin
          flag_singular <= 1'b1;
        end else if (converged && level_last) begin
          flag_converged <= 1'b1;
        end
        if (level_over && !level_last) begin
          reg_level <= reg_level + 2'd1;
        end
      end

      if (state == POSE_WAIT && pose_done) begin
        flag_clamped <= clamped;
      end

      if (state_next == RESULT && state != RESULT) begin
        res_dropped <= dropped;
      end

      if (state == RESULT_WAIT && state_next == BLEND) begin
        blend_set <= cur_set;
      end
    end
  end

  // Unit commands are single-cycle states, so each is a one-cycle pulse.
  assign reg_start    = (state == PASS_START);
  assign acc_clear    = (state == PASS_START);
  assign solver_init  = (state == REG_INIT);
  assign iter_start   = (state == SOLVE_START);
  assign pose_first   = (state == FIRST);
  assign pose_start   = (state == POSE_START);
  assign res_valid    = (state == RESULT);
  assign blend_active = (state == BLEND);

  // PASS TIMING FIGURES
  // The counts saturate through their arithmetic, since normal work stays far
  // below the limits.
  logic        pass_running;
  logic [15:0] pass_cycles;
  logic        length_valid;
  logic [15:0] length_cycles;
  logic        scaled_valid;
  logic [17:0] scaled_cycles;
  logic [15:0] scaled_clipped;
  logic [15:0] lane_cycles_max;
  logic        gap_running;
  logic [7:0]  gap_cycles;
  logic [7:0]  turnaround_max;
  logic        figures_clear;

  assign figures_clear  = (state == REG_INIT);
  assign scaled_clipped = scaled_cycles[15:0] | {16{|scaled_cycles[17:16]}};

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_running    <= 1'b0;
      pass_cycles     <= 16'd0;
      length_valid    <= 1'b0;
      length_cycles   <= 16'd0;
      scaled_valid    <= 1'b0;
      scaled_cycles   <= 18'd0;
      lane_cycles_max <= 16'd0;
      gap_running     <= 1'b0;
      gap_cycles      <= 8'd0;
      turnaround_max  <= 8'd0;
    end else begin
      // first to last read of a pass, inclusive
      if (first_read) begin
        pass_running <= 1'b1;
        pass_cycles  <= 16'd1;
      end else if (last_read) begin
        pass_running <= 1'b0;
      end else if (pass_running) begin
        pass_cycles <= pass_cycles + 16'(pass_cycles != 16'hffff);
      end

      length_valid <= last_read && level_last;
      if (last_read) begin
        length_cycles <= pass_cycles + 16'(pass_cycles != 16'hffff);
      end

      scaled_valid  <= length_valid;
      scaled_cycles <= 18'(length_cycles) * 18'(LANES);

      if (figures_clear) begin
        lane_cycles_max <= 16'd0;
      end else if (scaled_valid && scaled_clipped > lane_cycles_max) begin
        lane_cycles_max <= scaled_clipped;
      end

      // last read of one pass to the first read of the next
      if (figures_clear) begin
        gap_running <= 1'b0;
      end else if (last_read) begin
        gap_running <= 1'b1;
        gap_cycles  <= 8'd1;
      end else if (gap_running) begin
        gap_cycles <= gap_cycles + 8'(gap_cycles != 8'hff);
      end

      if (figures_clear) begin
        turnaround_max <= 8'd0;
      end else if (first_read && gap_running && gap_cycles > turnaround_max) begin
        turnaround_max <= gap_cycles;
      end
    end
  end

  // RESULT WORDS
  // Every source below holds still from the RESULT state until the packet is
  // taken, so the words need no register of their own.
  logic signed [15:0] res_tx;
  logic signed [15:0] res_ty;
  logic signed [15:0] res_th;
  pose_t              res_pose;
  logic [7:0]         res_flags;

  assign res_tx    = frame_first ? 16'sd0 : tx;
  assign res_ty    = frame_first ? 16'sd0 : ty;
  assign res_th    = frame_first ? 16'sd0 : th;
  assign res_pose  = frame_first ? POSE_FIRST : pose;
  assign res_flags = {4'd0, flag_clamped, flag_converged, flag_singular, frame_first};

  assign res_words[0] = {8'h5e, res_flags, set_frame[cur_set]};
  assign res_words[1] = {res_ty, res_tx};
  assign res_words[2] = {4'd0, iter_count[2], iter_count[1], iter_count[0], res_th};
  assign res_words[3] = {res_pose.s, res_pose.c};
  assign res_words[4] = res_pose.ox;
  assign res_words[5] = res_pose.oy;
  assign res_words[6] = {turnaround_max, 10'd0, last_nmasked};
  assign res_words[7] = {lane_cycles_max, res_dropped};

  // ROOT CLOCK GATE ENABLES
  // Each enable is a register fed from the next state, so the gate beside it
  // sees a settled enable a full cycle before the unit must run.
  logic need_lanes;
  logic need_solver;
  logic need_pyr;
  logic need_blend;
  logic [4:0] hold_lanes;
  logic [4:0] hold_solver;
  logic [4:0] hold_pyr;
  logic [4:0] hold_blend;
  logic       lanes_open;
  logic       solver_open;
  logic       pyr_open;
  logic       blend_open;
  logic       seq_open;

  assign need_lanes  = (state_next inside {PASS_START, PASS_WAIT, BLEND}) || warp_busy || !blend_idle;
  assign need_solver = (state_next inside {FIRST, REG_INIT, LEVEL_CHECK, SOLVE_START, SOLVE_WAIT,
                                           POSE_START, POSE_WAIT}) || !solver_idle;
  assign need_pyr    = frame_pending || pix_in_reset || !pyr_idle;
  assign need_blend  = (state_next == BLEND) || tile_pending || fab_in_reset || !blend_idle;

  assign lanes_open  = need_lanes || hold_lanes != 5'd0;
  assign solver_open = need_solver || hold_solver != 5'd0;
  assign pyr_open    = need_pyr || hold_pyr != 5'd0;
  assign blend_open  = need_blend || hold_blend != 5'd0;

  // The sequencer's own registers change only on a state other than IDLE or on
  // a pulse from a unit whose gate is open, so their gate is open whenever one
  // of those is. The frame banks' read registers follow the two units that read
  // the banks.
  assign seq_open = (state_next != IDLE) || lanes_open || solver_open || pyr_open || blend_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_lanes    <= HOLD_CYCLES;
      hold_solver   <= HOLD_CYCLES;
      hold_pyr      <= HOLD_CYCLES;
      hold_blend    <= HOLD_CYCLES;
      lanes_clk_en  <= 1'b1;
      solver_clk_en <= 1'b1;
      pyr_clk_en    <= 1'b1;
      blend_clk_en  <= 1'b1;
      seq_clk_en    <= 1'b1;
      banks_clk_en  <= 1'b1;
    end else begin
      hold_lanes    <= need_lanes ? HOLD_CYCLES : hold_lanes - 5'(hold_lanes != 5'd0);
      hold_solver   <= need_solver ? HOLD_CYCLES : hold_solver - 5'(hold_solver != 5'd0);
      hold_pyr      <= need_pyr ? HOLD_CYCLES : hold_pyr - 5'(hold_pyr != 5'd0);
      hold_blend    <= need_blend ? HOLD_CYCLES : hold_blend - 5'(hold_blend != 5'd0);
      lanes_clk_en  <= lanes_open;
      solver_clk_en <= solver_open;
      pyr_clk_en    <= pyr_open;
      blend_clk_en  <= blend_open;
      seq_clk_en    <= seq_open;
      banks_clk_en  <= lanes_open || pyr_open;
    end
  end

  // CHECKS
  a_capture_allowed: assert property (@(posedge clk) disable iff (!rst_n)
    !cap_start || cap_allow);
  a_one_capture_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(cap_done && cap_fail));
  a_no_start_at_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(cap_done && cap_start));
  a_seq_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    !(state != IDLE || state_next != IDLE || first_read || last_read || length_valid || scaled_valid)
    || seq_clk_en);

endmodule
