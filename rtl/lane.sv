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

  // STAGE 1: HORIZONTAL INTERPOLATION AND GRADIENTS
  // The vertical difference of the two interpolated rows is formed here from the
  // four taps, so that stage 2 needs a single multiplier for the vertical step.
  // The rounding constant of the sample (2048 after the vertical step) enters as
  // 8 in the low byte of the top row.
  logic               sample_on;
  logic signed [8:0]  fx_s;
  logic signed [8:0]  d_top;
  logic signed [8:0]  d_left;
  logic signed [9:0]  d_cross;
  logic signed [16:0] top_base;
  logic signed [16:0] top_next;
  logic signed [16:0] step_base;
  logic signed [16:0] step_next;
  logic [6:0]         half_width;
  logic [5:0]         half_height;

  assign sample_on = li.en & li.in_window & ~in_blend;
  assign fx_s = {1'b0, li.fx};
  assign d_top = {1'b0, li.i10} - {1'b0, li.i00};
  assign d_left = {1'b0, li.i01} - {1'b0, li.i00};
  assign d_cross = {2'b0, li.i11} - {2'b0, li.i01} - {2'b0, li.i10} + {2'b0, li.i00};
  assign top_base = {1'b0, li.i00, 8'h08};
  assign top_next = top_base + d_top * fx_s;
  assign step_base = {d_left, 8'd0};
  assign step_next = step_base + d_cross * fx_s;

  always_comb begin
    case (in_level)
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

  logic               s1_valid;
  logic               s1_blend;
  logic               s1_last;
  logic               s1_on;
  logic               s1_masked;
  logic signed [16:0] s1_top;
  logic signed [16:0] s1_step;
  logic [7:0]         s1_fy;
  logic [7:0]         s1_t_c;
  logic signed [8:0]  s1_gx;
  logic signed [8:0]  s1_gy;
  logic signed [7:0]  s1_u2;
  logic signed [6:0]  s1_v2;
  blend_sample_t      s1_bs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_blend <= 1'b0;
      s1_last <= 1'b0;
      s1_on <= 1'b0;
      s1_masked <= 1'b0;
      s1_top <= '0;
      s1_step <= '0;
      s1_fy <= '0;
      s1_t_c <= '0;
      s1_gx <= '0;
      s1_gy <= '0;
      s1_u2 <= '0;
      s1_v2 <= '0;
      s1_bs <= '0;
    end else begin
      s1_valid <= in_valid;
      if (in_valid) begin
        s1_blend <= in_blend;
        s1_last <= in_last;
        s1_on <= sample_on;
        s1_masked <= li.en & ~li.in_window & ~in_blend;
        s1_top <= top_next;
        s1_step <= step_next;
        s1_fy <= li.fy;
        s1_t_c <= li.t_c;
        s1_gx <= sample_on ? {1'b0, li.t_xp} - {1'b0, li.t_xm} : 9'sd0;
        s1_gy <= sample_on ? {1'b0, li.t_yp} - {1'b0, li.t_ym} : 9'sd0;
        s1_u2 <= {li.x, 1'b0} - {1'b0, half_width};
        s1_v2 <= {li.y, 1'b0} - {1'b0, half_height};
        s1_bs.en <= li.en;
        s1_bs.in_window <= li.in_window;
        s1_bs.s <= '0;
        s1_bs.ix <= li.ix;
        s1_bs.iy <= li.iy;
        s1_bs.x <= li.x;
        s1_bs.y <= li.y;
      end
    end
  end

  // STAGE 2: VERTICAL INTERPOLATION, J3 TERMS, GRADIENT SQUARES
  logic signed [8:0]  fy_s;
  logic signed [24:0] sum_base;
  logic signed [24:0] sum_next;
  logic [11:0]        sample_next;

  assign fy_s = {1'b0, s1_fy};
  assign sum_base = {s1_top, 8'h00};
  assign sum_next = sum_base + s1_step * fy_s;
  assign sample_next = 12'(sum_next >>> 12);

  logic               s2_valid;
  logic               s2_blend;
  logic               s2_last;
  logic               s2_on;
  logic               s2_masked;
  logic [11:0]        s2_sample;
  logic [7:0]         s2_t_c;
  logic signed [8:0]  s2_gx;
  logic signed [8:0]  s2_gy;
  logic signed [16:0] s2_gy_u;
  logic signed [15:0] s2_gx_v;
  logic signed [16:0] s2_a11;
  logic signed [16:0] s2_a12;
  logic signed [16:0] s2_a22;
  blend_sample_t      s2_bs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_blend <= 1'b0;
      s2_last <= 1'b0;
      s2_on <= 1'b0;
      s2_masked <= 1'b0;
      s2_sample <= '0;
      s2_t_c <= '0;
      s2_gx <= '0;
      s2_gy <= '0;
      s2_gy_u <= '0;
      s2_gx_v <= '0;
      s2_a11 <= '0;
      s2_a12 <= '0;
      s2_a22 <= '0;
      s2_bs <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_blend <= s1_blend;
        s2_last <= s1_last;
        s2_on <= s1_on;
        s2_masked <= s1_masked;
        s2_sample <= sample_next;
        s2_t_c <= s1_t_c;
        s2_gx <= s1_gx;
        s2_gy <= s1_gy;
        s2_gy_u <= s1_gy * s1_u2;
        s2_gx_v <= s1_gx * s1_v2;
        s2_a11 <= s1_gx * s1_gx;
        s2_a12 <= s1_gx * s1_gy;
        s2_a22 <= s1_gy * s1_gy;
        s2_bs <= s1_bs;
      end
    end
  end

  // STAGE 3: SAMPLE, ERROR AND J3
  logic signed [12:0] error_next;

  assign error_next = {1'b0, s2_sample} - {1'b0, s2_t_c, 4'd0};

  logic               s3_valid;
  logic               s3_blend;
  logic               s3_last;
  logic               s3_on;
  logic               s3_masked;
  logic signed [12:0] s3_e;
  logic signed [16:0] s3_j3;
  logic signed [8:0]  s3_gx;
  logic signed [8:0]  s3_gy;
  logic signed [16:0] s3_a11;
  logic signed [16:0] s3_a12;
  logic signed [16:0] s3_a22;
  blend_sample_t      s3_bs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_blend <= 1'b0;
      s3_last <= 1'b0;
      s3_on <= 1'b0;
      s3_masked <= 1'b0;
      s3_e <= '0;
      s3_j3 <= '0;
      s3_gx <= '0;
      s3_gy <= '0;
      s3_a11 <= '0;
      s3_a12 <= '0;
      s3_a22 <= '0;
      s3_bs <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_blend <= s2_blend;
        s3_last <= s2_last;
        s3_on <= s2_on;
        s3_masked <= s2_masked;
        s3_e <= error_next;
        s3_j3 <= s2_gy_u - s2_gx_v;
        s3_gx <= s2_gx;
        s3_gy <= s2_gy;
        s3_a11 <= s2_a11;
        s3_a12 <= s2_a12;
        s3_a22 <= s2_a22;
        s3_bs <= s2_bs;
        s3_bs.s <= s2_sample;
      end
    end
  end

  // STAGE 4: PRODUCTS WITH J3 AND THE ERROR
  // A masked sample reaches this stage with zero gradients and therefore zero J3,
  // so every product is already zero and needs no further gating.
  logic          s4_valid;
  logic          s4_blend;
  logic          s4_last;
  logic          s4_on;
  logic          s4_masked;
  products_t     s4_prod;
  blend_sample_t s4_bs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_blend <= 1'b0;
      s4_last <= 1'b0;
      s4_on <= 1'b0;
      s4_masked <= 1'b0;
      s4_prod <= '0;
      s4_bs <= '0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_blend <= s3_blend;
        s4_last <= s3_last;
        s4_on <= s3_on;
        s4_masked <= s3_masked;
        s4_prod.a11 <= s3_a11;
        s4_prod.a12 <= s3_a12;
        s4_prod.a13 <= s3_gx * s3_j3;
        s4_prod.a22 <= s3_a22;
        s4_prod.a23 <= s3_gy * s3_j3;
        s4_prod.a33 <= s3_j3 * s3_j3;
        s4_prod.b1 <= s3_gx * s3_e;
        s4_prod.b2 <= s3_gy * s3_e;
        s4_prod.b3 <= s3_j3 * s3_e;
        s4_bs <= s3_bs;
      end
    end
  end

  // OUTPUTS
  assign out_valid = s4_valid;
  assign out_blend = s4_blend;
  assign out_last = s4_last;
  assign prod = s4_prod;
  assign prod_valid = s4_valid & s4_on;
  assign prod_masked = s4_valid & s4_masked;
  assign bs = s4_bs;

endmodule
