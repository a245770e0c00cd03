// Warp address generator: warped sample coordinates for every lane, in raster order.
module warp_agen
  import efov_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    reg_start,
  input  logic [1:0]              reg_level,
  input  logic signed [15:0]      cosv,
  input  logic signed [15:0]      sinv,
  input  logic signed [15:0]      tx,
  input  logic signed [15:0]      ty,

  input  logic                    blend_start,
  input  logic signed [15:0]      pose_c,
  input  logic signed [15:0]      pose_s,
  input  logic signed [31:0]      blend_dx0,
  input  logic signed [31:0]      blend_dy0,
  input  logic                    blend_abort,         // checks only

  output logic                    busy,

  output logic                    pt_valid,
  input  logic                    pt_ready,
  output logic                    pt_blend,
  output logic [1:0]              pt_level,
  output logic                    pt_last,
  output lane_point_t [LANES-1:0] pt
);

  localparam logic [31:0] BLEND_CENTRE_X = 32'd127 << 13;
  localparam logic [31:0] BLEND_CENTRE_Y = 32'd63 << 13;
  localparam logic signed [40:0] REACH = 41'sd1 << 30;  // beyond it no sample is inside

  // PASS STATE
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t             state;
  logic               blend;
  logic [1:0]         level;
  logic signed [16:0] step_x;                          // per lane
  logic signed [16:0] step_y;
  logic [6:0]         last_column;                     // W-1
  logic [5:0]         last_row;                        // H-1

  logic               start;
  logic               setup_done;
  logic               pass_end;
  logic               valid_q;

  // A start while a pass or its last beat is still out is ignored.
  assign start = (state == IDLE) && !valid_q && (reg_start || blend_start);

  assign last_column = blend ? 7'd63 : (level == LEVEL_QUARTER) ? 7'd31 : (level == LEVEL_HALF) ? 7'd63 : 7'd127;
  assign last_row = blend ? 6'd63 : (level == LEVEL_QUARTER) ? 6'd15 : (level == LEVEL_HALF) ? 6'd31 : 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      blend <= 1'b0;
      level <= '0;
      step_x <= '0;
      step_y <= '0;
    end else begin
      if (start && reg_start) begin
        state <= SETUP;
        blend <= 1'b0;
        level <= reg_level;
        step_x <= 17'(cosv);
        step_y <= 17'(sinv);
      end else if (start) begin
        state <= SETUP;
        blend <= 1'b1;
        level <= LEVEL_FULL;
        step_x <= 17'(pose_c);
        step_y <= -17'(pose_s);
      end else if (setup_done) begin
        state <= RUN;
      end else if (pass_end) begin
        state <= IDLE;
      end
    end
  end

  // FIRST ROW START
  // The accumulators hold twice the start of the next row. The setup forms it from
  // the lane steps (cos, sin) or (C, -S) by one product a cycle:
  //   registration  x: 2 (Kx + tx 2^k) + step_x (1-W) - step_y (1-H)
  //                 y: 2 (Ky + ty 2^k) + step_x (1-H) + step_y (1-W)
  //   blend         x: step_x dx0 - step_y dy0,  y: step_x dy0 + step_y dx0
  // with k = 4 + L. A blend offset goes in as an unsigned low and a signed high half,
  // and its sums are then clamped at 2^30 before the window centre is added, which
  // keeps every stepped coordinate of the tile inside 32 bits and outside the window.
  // The offsets are read during the setup, so they must hold from the start until
  // the setup is done, unless a fabric reset has ended the pass (checked below).
  logic [4:0]         level_shift;
  logic [6:0]         level_columns;
  logic [5:0]         level_rows;
  logic signed [32:0] origin_x;
  logic signed [32:0] origin_y;

  assign level_shift = 5'd4 + 5'(reg_level);
  assign level_columns = (reg_level == LEVEL_QUARTER) ? 7'd31 : (reg_level == LEVEL_HALF) ? 7'd63 : 7'd127;
  assign level_rows = (reg_level == LEVEL_QUARTER) ? 6'd15 : (reg_level == LEVEL_HALF) ? 6'd31 : 6'd63;
  assign origin_x = (33'(level_columns) << 14) + (33'(tx) <<< (level_shift + 5'd1));
  assign origin_y = (33'(level_rows) << 14) + (33'(ty) <<< (level_shift + 5'd1));

  logic [3:0]         setup_count;
  logic [1:0]         term;
  logic               part;
  logic signed [16:0] factor;
  logic [15:0]        offset_a;                        // dx0 or 1-W
  logic [15:0]        offset_b;                        // dy0 or 1-H
  logic [15:0]        offset_half;
  logic signed [16:0] operand;
  logic signed [33:0] product;
  logic signed [48:0] addend;

  assign term = blend ? setup_count[2:1] : setup_count[1:0];
  assign part = blend & setup_count[0];
  assign setup_done = (state == SETUP) && (setup_count == (blend ? 4'd8 : 4'd4));
  assign factor = term[0] ? step_y : step_x;
  assign offset_a = !blend ? -16'(last_column) :
                    part ? blend_dx0[31:16] : blend_dx0[15:0];
  assign offset_b = !blend ? -16'(last_row) :
                    part ? blend_dy0[31:16] : blend_dy0[15:0];
  assign offset_half = (term[1] ^ term[0]) ? offset_b : offset_a;
  assign operand = {offset_half[15] & (part | !blend), offset_half};
  assign product = factor * operand;
  assign addend = part ? 49'(product) <<< 16 : 49'(product);

  // ROW ACCUMULATORS
  // In the setup the x sum takes terms 0 and 1 (term 1 subtracted) and the y sum
  // terms 2 and 3. In a pass each row start steps them by (-2 step_y, 2 step_x).
  logic               setup_step;
  logic               row_start;
  logic signed [48:0] acc_x;
  logic signed [48:0] acc_y;
  logic signed [48:0] x_term;
  logic signed [48:0] y_term;
  logic               x_minus;
  logic signed [48:0] x_sum;
  logic signed [48:0] y_sum;
  logic signed [40:0] scaled_x;
  logic signed [40:0] scaled_y;
  logic signed [31:0] clamped_x;
  logic signed [31:0] clamped_y;

  assign setup_step = (state == SETUP) && !setup_done;
  assign x_term = setup_step ? addend : 49'(step_y) <<< 1;
  assign y_term = setup_step ? addend : 49'(step_x) <<< 1;
  assign x_minus = !setup_step || (term == 2'd1);
  assign x_sum = acc_x + (x_minus ? ~x_term : x_term) + 49'(x_minus);
  assign y_sum = acc_y + y_term;
  assign scaled_x = 41'(acc_x >>> 8);
  assign scaled_y = 41'(acc_y >>> 8);
  assign clamped_x = 32'((scaled_x > REACH) ? REACH : (scaled_x < -REACH) ? -REACH : scaled_x);
  assign clamped_y = 32'((scaled_y > REACH) ? REACH : (scaled_y < -REACH) ? -REACH : scaled_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_count <= '0;
      acc_x <= '0;
      acc_y <= '0;
    end else begin
      if (start) begin
        setup_count <= '0;
        acc_x <= reg_start ? 49'(origin_x) : '0;
        acc_y <= reg_start ? 49'(origin_y) : '0;
      end else if (setup_step) begin
        setup_count <= setup_count + 4'd1;
        if (!term[1]) begin
          acc_x <= x_sum;
        end else begin
          acc_y <= y_sum;
        end
      end else if (setup_done && blend) begin
        acc_x <= 49'($signed({BLEND_CENTRE_X + clamped_x, 1'b0}));
        acc_y <= 49'($signed({BLEND_CENTRE_Y + clamped_y, 1'b0}));
      end else if (row_start) begin
        acc_x <= x_sum;
        acc_y <= y_sum;
      end
    end
  end

  // BEAT GENERATOR
  // The output register steps along the row itself. A row starts at half the
  // accumulators, and a registration pass may start its first row as its setup ends.
  logic                    row_active;                 // the row has beats after the one out
  logic [5:0]              next_row;
  logic                    can_load;
  logic                    row_go;
  logic                    load;
  logic [7:0]              beat_column;
  logic [5:0]              beat_row;
  logic                    beat_row_end;
  logic signed [18:0]      beat_step_x;
  logic signed [18:0]      beat_step_y;
  logic signed [31:0]      first_x;
  logic signed [31:0]      first_y;
  logic                    last_q;
  lane_point_t [LANES-1:0] point_q;

  assign can_load = !valid_q || pt_ready;
  assign row_go = (state == RUN) || (setup_done && !blend);
  assign row_start = row_go && !row_active && can_load;
  assign load = row_start || (row_active && can_load);
  assign beat_column = row_start ? 8'd0 : 8'(point_q[0].x) + 8'(LANES);
  assign beat_row = row_start ? next_row : point_q[0].y;
  assign beat_row_end = (beat_column + 8'(LANES)) > 8'(last_column);
  assign pass_end = load && beat_row_end && (beat_row == last_row);
  assign beat_step_x = 19'(step_x) * 19'(LANES);
  assign beat_step_y = 19'(step_y) * 19'(LANES);
  assign first_x = 32'(acc_x >>> 1);
  assign first_y = 32'(acc_y >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      next_row <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      point_q <= '0;
    end else begin
      if (start) begin
        next_row <= '0;
      end else if (row_start) begin
        next_row <= next_row + 6'd1;
      end

      if (load) begin
        row_active <= !beat_row_end;
        valid_q <= 1'b1;
        last_q <= beat_row_end && (beat_row == last_row);
        for (int k = 0; k < LANES; k++) begin
          point_q[k].en <= (beat_column + 8'(k)) <= 8'(last_column);
          point_q[k].qx <= row_start ? first_x + 32'(step_x) * k : point_q[k].qx + 32'(beat_step_x);
          point_q[k].qy <= row_start ? first_y + 32'(step_y) * k : point_q[k].qy + 32'(beat_step_y);
          point_q[k].x <= 7'(beat_column) + 7'(k);
          point_q[k].y <= beat_row;
        end
      end else if (pt_ready) begin
        valid_q <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE) || valid_q;
  assign pt_valid = valid_q;
  assign pt_blend = blend;
  assign pt_level = level;
  assign pt_last = last_q;
  assign pt = point_q;

  // CHECKS
  // A fabric reset moves the tile blender to its first slot, so the offsets can change
  // in mid-setup. That pass runs on and its samples are discarded, so it is left out.
  logic pass_aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_aborted <= 1'b0;
    end else if (blend_abort) begin
      pass_aborted <= 1'b1;
    end else if (start) begin
      pass_aborted <= 1'b0;
    end
  end

  a_setup_offsets_held: assert property (@(posedge clk) disable iff (!rst_n)
    (state == SETUP) && blend && !pass_aborted |-> $stable(blend_dx0) && $stable(blend_dy0));

endmodule
