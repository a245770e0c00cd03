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

  output logic                    busy,

  output logic                    pt_valid,
  input  logic                    pt_ready,
  output logic                    pt_blend,
  output logic [1:0]              pt_level,
  output logic                    pt_last,
  output lane_point_t [LANES-1:0] pt
);

  localparam logic [5:0]  SETUP_STEPS = 6'd9;          // eight products and the last sum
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
  logic [6:0]         last_column;                     // W-1
  logic [5:0]         last_row;                        // H-1
  logic signed [16:0] step_x;                          // per lane
  logic signed [16:0] step_y;
  logic signed [15:0] row_a;                           // multiplies the row term of x
  logic signed [15:0] row_b;                           // multiplies the row term of y
  logic signed [31:0] base_x;
  logic signed [31:0] base_y;
  logic signed [23:0] offset_x;                        // registration: cos * (1 - W)
  logic signed [23:0] offset_y;                        // registration: sin * (1 - W)

  logic               start;
  logic               first_request;
  logic               row_take;
  logic               setup_done;
  logic               pass_end;
  logic               valid_q;

  // A start while a pass or its last beat is still out is ignored.
  assign start = (state == IDLE) && !valid_q && (reg_start || blend_start);

  // REGISTRATION CONSTANTS
  // W - 1 is 2^(5+L) - 1, so cos * (1 - W) is cos - (cos << (5+L)).
  logic [4:0]         level_shift;
  logic [6:0]         level_columns;
  logic [5:0]         level_rows;
  logic signed [31:0] centre_x;
  logic signed [31:0] centre_y;
  logic signed [31:0] shifted_tx;
  logic signed [31:0] shifted_ty;
  logic signed [23:0] wide_cos;
  logic signed [23:0] wide_sin;

  assign level_shift = 5'd4 + 5'(reg_level);
  assign level_columns = (reg_level == LEVEL_QUARTER) ? 7'd31 : (reg_level == LEVEL_HALF) ? 7'd63 : 7'd127;
  assign level_rows = (reg_level == LEVEL_QUARTER) ? 6'd15 : (reg_level == LEVEL_HALF) ? 6'd31 : 6'd63;
  assign centre_x = 32'(level_columns) << 13;
  assign centre_y = 32'(level_rows) << 13;
  assign shifted_tx = 32'(tx) <<< level_shift;
  assign shifted_ty = 32'(ty) <<< level_shift;
  assign wide_cos = 24'(cosv);
  assign wide_sin = 24'(sinv);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      blend <= 1'b0;
      level <= '0;
      last_column <= '0;
      last_row <= '0;
      step_x <= '0;
      step_y <= '0;
      row_a <= '0;
      row_b <= '0;
      offset_x <= '0;
      offset_y <= '0;
    end else begin
      if (start && reg_start) begin
        state <= RUN;
        blend <= 1'b0;
        level <= reg_level;
        last_column <= level_columns;
        last_row <= level_rows;
        step_x <= 17'(cosv);
        step_y <= 17'(sinv);
        row_a <= sinv;
        row_b <= cosv;
        offset_x <= wide_cos - (wide_cos <<< (level_shift + 5'd1));
        offset_y <= wide_sin - (wide_sin <<< (level_shift + 5'd1));
      end else if (start) begin
        state <= SETUP;
        blend <= 1'b1;
        level <= LEVEL_FULL;
        last_column <= 7'd63;
        last_row <= 6'd63;
        step_x <= 17'(pose_c);
        step_y <= -17'(pose_s);
        row_a <= pose_s;
        row_b <= pose_c;
        offset_x <= '0;
        offset_y <= '0;
      end else if (setup_done) begin
        state <= RUN;
      end else if (pass_end) begin
        state <= IDLE;
      end
    end
  end

  // BLEND CONSTANTS
  // C*dx0 + S*dy0 and C*dy0 - S*dx0 are summed from eight 16 x 17 products, one a
  // cycle, with each 32-bit offset split into an unsigned low and a signed high
  // half. The sums are clamped at 2^30 before the window centre is added, which
  // keeps every stepped coordinate of the tile inside 32 bits and outside the window.
  logic [5:0]         setup_count;
  logic signed [31:0] dx0;
  logic signed [31:0] dy0;
  logic signed [48:0] sum_x;
  logic signed [48:0] sum_y;
  logic               product_valid;
  logic [2:0]         product_step;
  logic signed [32:0] product;
  logic [2:0]         issue_step;
  logic signed [15:0] factor;
  logic [31:0]        offset_word;
  logic signed [16:0] offset_half;
  logic signed [48:0] addend;
  logic signed [40:0] scaled_x;
  logic signed [40:0] scaled_y;
  logic signed [31:0] clamped_x;
  logic signed [31:0] clamped_y;

  assign issue_step = setup_count[2:0];
  assign factor = issue_step[1] ? row_a : row_b;
  assign offset_word = (issue_step[2] ^ issue_step[1]) ? dy0 : dx0;
  assign offset_half = issue_step[0] ? 17'(signed'(offset_word[31:16])) : {1'b0, offset_word[15:0]};
  assign addend = product_step[0] ? 49'(product) <<< 16 : 49'(product);
  assign setup_done = (state == SETUP) && (setup_count == SETUP_STEPS);
  assign scaled_x = 41'(sum_x >>> 8);
  assign scaled_y = 41'(sum_y >>> 8);
  assign clamped_x = 32'((scaled_x > REACH) ? REACH : (scaled_x < -REACH) ? -REACH : scaled_x);
  assign clamped_y = 32'((scaled_y > REACH) ? REACH : (scaled_y < -REACH) ? -REACH : scaled_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_count <= '0;
      dx0 <= '0;
      dy0 <= '0;
      sum_x <= '0;
      sum_y <= '0;
      product_valid <= 1'b0;
      product_step <= '0;
      product <= '0;
    end else begin
      if (start) begin
        setup_count <= '0;
        dx0 <= blend_dx0;
        dy0 <= blend_dy0;
        sum_x <= '0;
        sum_y <= '0;
      end else if (state == SETUP) begin
        setup_count <= setup_count + 6'd1;
      end

      product_valid <= (state == SETUP) && !setup_count[3];
      if ((state == SETUP) && !setup_count[3]) begin
        product_step <= issue_step;
        product <= factor * offset_half;
      end

      // Steps 0 to 3 build the x sum, 4 to 7 the y sum, and 6 and 7 subtract.
      if (product_valid && !product_step[2]) begin
        sum_x <= sum_x + addend;
      end
      if (product_valid && product_step[2] && !product_step[1]) begin
        sum_y <= sum_y + addend;
      end
      if (product_valid && product_step[2] && product_step[1]) begin
        sum_y <= sum_y - addend;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_x <= '0;
      base_y <= '0;
    end else if (start && reg_start) begin
      base_x <= centre_x + shifted_tx;
      base_y <= centre_y + shifted_ty;
    end else if (setup_done) begin
      base_x <= BLEND_CENTRE_X + clamped_x;
      base_y <= BLEND_CENTRE_Y + clamped_y;
    end
  end

  // ROW STARTS
  // Each row start is computed by multiplication, three stages ahead of its use:
  //   registration  X0 = Kx + ((cos*(1-W) - sin*v2) >> 1), Y0 = Ky + ((sin*(1-W) + cos*v2) >> 1)
  //   blend         X0 = Bx + S*j, Y0 = By + C*j
  logic               row_request;
  logic [5:0]         request_row;
  logic               request_valid;
  logic [5:0]         request_index;
  logic signed [6:0]  row_term;
  logic               term_valid;
  logic [5:0]         term_row;
  logic signed [22:0] term_a;
  logic signed [22:0] term_b;
  logic signed [24:0] half_x;
  logic signed [24:0] half_y;
  logic signed [31:0] start_x;
  logic signed [31:0] start_y;
  logic               next_valid;
  logic [5:0]         next_row;
  logic signed [31:0] next_x;
  logic signed [31:0] next_y;

  assign row_term = blend ? {1'b0, request_index} : {request_index, 1'b0} - {1'b0, last_row};
  assign half_x = (25'(offset_x) - 25'(term_a)) >>> 1;
  assign half_y = (25'(offset_y) + 25'(term_b)) >>> 1;
  assign start_x = blend ? base_x + 32'(term_a) : base_x + 32'(half_x);
  assign start_y = blend ? base_y + 32'(term_b) : base_y + 32'(half_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_request <= 1'b0;
      request_valid <= 1'b0;
      request_index <= '0;
      term_valid <= 1'b0;
      term_row <= '0;
      term_a <= '0;
      term_b <= '0;
      next_valid <= 1'b0;
      next_row <= '0;
      next_x <= '0;
      next_y <= '0;
    end else begin
      first_request <= start && reg_start;
      request_valid <= row_request;
      if (row_request) begin
        request_index <= request_row;
      end

      term_valid <= request_valid;
      if (request_valid) begin
        term_row <= request_index;
        term_a <= row_a * row_term;
        term_b <= row_b * row_term;
      end

      if (term_valid) begin
        next_valid <= 1'b1;
        next_row <= term_row;
        next_x <= start_x;
        next_y <= start_y;
      end else if (row_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  // BEAT GENERATOR
  logic               row_active;
  logic [5:0]         row;
  logic [6:0]         column;
  logic signed [31:0] lane_x;
  logic signed [31:0] lane_y;
  logic signed [18:0] beat_step_x;
  logic signed [18:0] beat_step_y;
  logic               load;
  logic               row_end;

  assign beat_step_x = 19'(step_x) * 19'(LANES);
  assign beat_step_y = 19'(step_y) * 19'(LANES);
  assign load = row_active && (!pt_valid || pt_ready);
  assign row_end = (8'(column) + 8'(LANES)) > 8'(last_column);
  assign pass_end = load && row_end && (row == last_row);
  assign row_take = next_valid && (load ? row_end && (row != last_row) : !row_active && (state == RUN));

  // Row 0 is requested once the pass constants are registered, and each further
  // row as the one before it starts.
  assign row_request = first_request || setup_done || (row_take && (next_row != last_row));
  assign request_row = row_take ? next_row + 6'd1 : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row <= '0;
      column <= '0;
      lane_x <= '0;
      lane_y <= '0;
    end else begin
      if (row_take) begin
        row_active <= 1'b1;
        row <= next_row;
        column <= '0;
        lane_x <= next_x;
        lane_y <= next_y;
      end else if (load && row_end) begin
        row_active <= 1'b0;
      end else if (load) begin
        column <= column + 7'(LANES);
        lane_x <= lane_x + 32'(beat_step_x);
        lane_y <= lane_y + 32'(beat_step_y);
      end
    end
  end

  // OUTPUT BEAT
  logic                    last_q;
  lane_point_t [LANES-1:0] point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      point_q <= '0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        last_q <= row_end && (row == last_row);
        for (int k = 0; k < LANES; k++) begin
          point_q[k].en <= (8'(column) + 8'(k)) <= 8'(last_column);
          point_q[k].qx <= lane_x + 32'(step_x) * k;
          point_q[k].qy <= lane_y + 32'(step_y) * k;
          point_q[k].x <= column + 7'(k);
          point_q[k].y <= row;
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

endmodule
