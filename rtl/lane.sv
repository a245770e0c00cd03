// Resample and gradient lane: bilinear sample, error, Jacobian and the nine products.
module lane
  import efov_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic          in_blend,
  input  logic [1:0]    in_level,
  input  logic          in_last,
  input  lane_input_t   li,

  output logic          out_valid,
  output logic          out_blend,
  output logic          out_last,
  output products_t     prod,
  output logic          prod_valid,
  output logic          prod_masked,
  output blend_sample_t bs
);

  // The pipeline registers load on every cycle. The gradients of an empty, masked or
  // blend beat are forced to zero here, so every product of such a beat is zero and
  // the lane tree and accumulators can add without an enable.

  // STAGE 1: HORIZONTAL INTERPOLATION AND GRADIENTS
  // The vertical difference of the two interpolated rows is formed here from the
  // four taps, so that stage 2 needs a single multiplier for the vertical step.
  // The rounding constant of the sample (2048 after the vertical step) enters as
  // 8 in the low byte of the top row. The reference pixel is taken off the top row
  // as well, so stage 2 gives the error directly. Blend beats leave it out and
  // give the bilinear value instead.
  logic               sample_on;
  logic signed [8:0]  fx_s;
  logic signed [8:0]  d_top;
  logic signed [8:0]  d_left;
  logic signed [9:0]  d_cross;
  logic signed [17:0] top_base;
  logic signed [17:0] top_next;
  logic signed [16:0] step_base;
  logic signed [16:0] step_next;

  assign sample_on = in_valid & li.en & li.in_window & ~in_blend;
  assign fx_s = {1'b0, li.fx};
  assign d_top = {1'b0, li.i10} - {1'b0, li.i00};
  assign d_left = {1'b0, li.i01} - {1'b0, li.i00};
  assign d_cross = {2'b0, li.i11} - {2'b0, li.i01} - {2'b0, li.i10} + {2'b0, li.i00};
  assign top_base = in_blend ? {2'b0, li.i00, 8'h08} : {2'b0, li.i00, 8'h08} - {2'b0, li.t_c, 8'h00};
  assign top_next = top_base + d_top * fx_s;
  assign step_base = {d_left, 8'd0};
  assign step_next = step_base + d_cross * fx_s;

  logic               s1_valid;
  logic               s1_sample;
  logic               s1_blend;
  logic               s1_last;
  logic [1:0]         s1_level;
  logic signed [17:0] s1_top;
  logic signed [16:0] s1_step;
  logic [7:0]         s1_fy;
  logic signed [8:0]  s1_gx;
  logic signed [8:0]  s1_gy;
  logic               s1_en;
  logic               s1_in_window;
  logic [6:0]         s1_ix;
  logic [5:0]         s1_iy;
  logic [6:0]         s1_x;
  logic [5:0]         s1_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sample <= 1'b0;
      s1_blend <= 1'b0;
      s1_last <= 1'b0;
      s1_level <= '0;
      s1_top <= '0;
      s1_step <= '0;
      s1_fy <= '0;
      s1_gx <= '0;
      s1_gy <= '0;
      s1_en <= 1'b0;
      s1_in_window <= 1'b0;
      s1_ix <= '0;
      s1_iy <= '0;
      s1_x <= '0;
      s1_y <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_sample <= sample_on;
      s1_blend <= in_blend;
      s1_last <= in_last;
      s1_level <= in_level;
      s1_top <= top_next;
      s1_step <= step_next;
      s1_fy <= li.fy;
      s1_gx <= sample_on ? {1'b0, li.t_xp} - {1'b0, li.t_xm} : 9'sd0;
      s1_gy <= sample_on ? {1'b0, li.t_yp} - {1'b0, li.t_ym} : 9'sd0;
      s1_en <= li.en;
      s1_in_window <= li.in_window;
      s1_ix <= li.ix;
      s1_iy <= li.iy;
      s1_x <= li.x;
      s1_y <= li.y;
    end
  end

  // STAGE 2: VERTICAL INTERPOLATION, ERROR AND J3
  logic signed [8:0]  fy_s;
  logic signed [25:0] sum_base;
  logic signed [26:0] sum_next;
  logic signed [12:0] error_next;
  logic [6:0]         half_width;
  logic [5:0]         half_height;
  logic signed [7:0]  u2;
  logic signed [6:0]  v2;

  assign fy_s = {1'b0, s1_fy};
  assign sum_base = {s1_top, 8'h00};
  assign sum_next = sum_base + s1_step * fy_s;
  assign error_next = 13'(sum_next >>> 12);

  always_comb begin
    case (s1_level)
      LEVEL_QUARTER: begin
        half_width = 7'd31;
        half_height = 6'd15;
      end
      LEVEL_HALF: begin
        half_width = 7'd63;
        half_height = 6'd31;
      end
      default: begin
        half_width = 7'd127;
        half_height = 6'd63;
      end
    endcase
  end

  assign u2 = {s1_x, 1'b0} - {1'b0, half_width};
  assign v2 = {s1_y, 1'b0} - {1'b0, half_height};

  logic               s2_valid;
  logic               s2_sample;
  logic               s2_blend;
  logic               s2_last;
  logic signed [12:0] s2_e;
  logic signed [16:0] s2_j3;
  logic signed [8:0]  s2_gx;
  logic signed [8:0]  s2_gy;
  logic               s2_en;
  logic               s2_in_window;
  logic [6:0]         s2_ix;
  logic [5:0]         s2_iy;
  logic [6:0]         s2_x;
  logic [5:0]         s2_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sample <= 1'b0;
      s2_blend <= 1'b0;
      s2_last <= 1'b0;
      s2_e <= '0;
      s2_j3 <= '0;
      s2_gx <= '0;
      s2_gy <= '0;
      s2_en <= 1'b0;
      s2_in_window <= 1'b0;
      s2_ix <= '0;
      s2_iy <= '0;
      s2_x <= '0;
      s2_y <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_sample <= s1_sample;
      s2_blend <= s1_blend;
      s2_last <= s1_last;
      s2_e <= error_next;
      s2_j3 <= s1_sample ? s1_gy * u2 - s1_gx * v2 : 17'sd0;
      s2_gx <= s1_gx;
      s2_gy <= s1_gy;
      s2_en <= s1_en;
      s2_in_window <= s1_in_window;
      s2_ix <= s1_ix;
      s2_iy <= s1_iy;
      s2_x <= s1_x;
      s2_y <= s1_y;
    end
  end

  // PRODUCTS
  // Formed from the stage 2 registers. A single lane's products go straight into
  // the accumulators, and the lane tree registers the sum of more lanes. The taps
  // and positions of a cycle without a sample hold no reset, so J3 and the error
  // are cleared for it as well as the gradients, and an unknown never reaches
  // the accumulators.
  logic signed [12:0] e_sample;

  assign e_sample = s2_sample ? s2_e : 13'sd0;
  assign prod.a11 = s2_gx * s2_gx;
  assign prod.a12 = s2_gx * s2_gy;
  assign prod.a13 = s2_gx * s2_j3;
  assign prod.a22 = s2_gy * s2_gy;
  assign prod.a23 = s2_gy * s2_j3;
  assign prod.a33 = s2_j3 * s2_j3;
  assign prod.b1 = s2_gx * e_sample;
  assign prod.b2 = s2_gy * e_sample;
  assign prod.b3 = s2_j3 * e_sample;

  // OUTPUTS
  // On a registration beat the sample field carries the error. The blender takes
  // blend beats only.
  assign out_valid = s2_valid;
  assign out_blend = s2_blend;
  assign out_last = s2_last;
  assign prod_valid = s2_valid & ~s2_blend & s2_en & s2_in_window;
  assign prod_masked = s2_valid & ~s2_blend & s2_en & ~s2_in_window;
  assign bs.en = s2_en;
  assign bs.in_window = s2_in_window;
  assign bs.s = 12'(s2_e);
  assign bs.ix = s2_ix;
  assign bs.iy = s2_iy;
  assign bs.x = s2_x;
  assign bs.y = s2_y;

  // CHECKS
  a_products_zero: assert property (@(posedge clk) disable iff (!rst_n)
    !prod_valid |-> (prod == '0));

endmodule
