// Gauss-Newton step solver, parameter update and pose composition.
module solver
  import efov_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init,
  input  logic               iter_start,
  input  logic [1:0]         level,
  input  logic [4:0]         singular_log2,
  input  logic [7:0]         conv_t,
  input  logic [7:0]         conv_theta,
  input  system_t            acc,
  output logic               iter_done,
  output logic               singular,
  output logic               converged,
  output logic               clamped,
  output logic signed [15:0] tx,
  output logic signed [15:0] ty,
  output logic signed [15:0] th,
  output logic signed [15:0] cosv,
  output logic signed [15:0] sinv,
  input  logic               pose_first,
  input  logic               pose_start,
  output logic               pose_done,
  output pose_t              pose,
  output logic               idle
);

  // SEQUENCE STATE
  logic       busy;                  // registration iteration in progress
  logic       composing;             // pose composition in progress
  logic [6:0] step;
  logic       start_iteration;
  logic       start_pose;

  assign start_iteration = iter_start && !busy && !composing;
  assign start_pose = pose_start && !busy && !composing;

  // LATCHED AT ITER_START
  logic [1:0] level_latched;
  logic [4:0] singular_log2_latched;
  logic [7:0] conv_t_latched;
  logic [7:0] conv_theta_latched;
  logic       few_samples;
  logic [2:0] shift_k;

  assign shift_k = 3'd4 + 3'(level_latched);

  // STORED INTERMEDIATES
  logic [4:0]         exponent_sums;          // s1
  logic [4:0]         exponent_cofactors;     // s2
  logic [4:0]         exponent_numerators;    // sn
  logic [5:0]         exponent_det;           // e
  logic               det_positive;
  logic signed [24:0] pd_high;                // (h11 h22) >> 23
  logic signed [48:0] c11;                    // then n1
  logic signed [48:0] c12;                    // then n2
  logic signed [48:0] c13;                    // then n3
  logic signed [47:0] c22;
  logic signed [47:0] c23;
  logic signed [47:0] c33;
  logic [10:0]        t2;
  logic signed [17:0] pose_c1;
  logic signed [17:0] pose_s1;
  logic signed [17:0] pose_f;

  // MULTIPLIER
  typedef enum logic [4:0] {
    A_NONE, A_H11, A_H12, A_H13, A_H22, A_H23,
    A_C11, A_C12, A_C13, A_C22, A_C23, A_C33,
    A_N1, A_N2, A_N3,
    A_PD, A_TH, A_SUM, A_POSE_C, A_POSE_S, A_C1, A_S1
  } source_a_t;

  typedef enum logic [4:0] {
    B_NONE, B_H11, B_H12, B_H13, B_H22, B_H23, B_H33, B_B1, B_B2, B_B3,
    B_R, B_TH, B_T2, B_CUBIC, B_COS, B_SIN, B_C1, B_S1, B_F, B_TX, B_TY
  } source_b_t;

  source_a_t          source_a;
  source_b_t          source_b;
  logic               issue;
  logic               first;
  logic               negate;
  logic signed [25:0] operand_a;
  logic signed [25:0] operand_b;
  logic signed [51:0] sum;
  logic [24:0]        reciprocal;

  solver_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (issue),
    .first     (first),
    .negate    (negate),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (sum)
  );

  // ISSUE SCHEDULE
  always_comb begin
    issue = 1'b0;
    first = 1'b0;
    negate = 1'b0;
    source_a = A_NONE;
    source_b = B_NONE;
    if (busy) begin
      unique case (step)
        // cofactors
        7'd1:  begin issue = 1'b1; first = 1'b1;  source_a = A_H22; source_b = B_H33; end
        7'd2:  begin issue = 1'b1; negate = 1'b1; source_a = A_H23; source_b = B_H23; end
        7'd3:  begin issue = 1'b1; first = 1'b1;  source_a = A_H13; source_b = B_H23; end
        7'd4:  begin issue = 1'b1; negate = 1'b1; source_a = A_H12; source_b = B_H33; end
        7'd5:  begin issue = 1'b1; first = 1'b1;  source_a = A_H12; source_b = B_H23; end
        7'd6:  begin issue = 1'b1; negate = 1'b1; source_a = A_H13; source_b = B_H22; end
        7'd7:  begin issue = 1'b1; first = 1'b1;  source_a = A_H11; source_b = B_H33; end
        7'd8:  begin issue = 1'b1; negate = 1'b1; source_a = A_H13; source_b = B_H13; end
        7'd9:  begin issue = 1'b1; first = 1'b1;  source_a = A_H12; source_b = B_H13; end
        7'd10: begin issue = 1'b1; negate = 1'b1; source_a = A_H11; source_b = B_H23; end
        7'd11: begin issue = 1'b1; first = 1'b1;  source_a = A_H11; source_b = B_H22; end
        7'd12: begin issue = 1'b1; negate = 1'b1; source_a = A_H12; source_b = B_H12; end
        7'd13: begin issue = 1'b1; first = 1'b1;  source_a = A_H11; source_b = B_H22; end
        // determinant
        7'd16: begin issue = 1'b1; first = 1'b1;  source_a = A_C11; source_b = B_H11; end
        7'd17: begin issue = 1'b1;                source_a = A_C12; source_b = B_H12; end
        7'd18: begin issue = 1'b1;                source_a = A_C13; source_b = B_H13; end
        // numerators
        7'd20: begin issue = 1'b1; first = 1'b1;  source_a = A_C11; source_b = B_B1; end
        7'd21: begin issue = 1'b1;                source_a = A_C12; source_b = B_B2; end
        7'd22: begin issue = 1'b1;                source_a = A_C13; source_b = B_B3; end
        7'd23: begin issue = 1'b1; first = 1'b1;  source_a = A_C12; source_b = B_B1; end
        7'd24: begin issue = 1'b1;                source_a = A_C22; source_b = B_B2; end
        7'd25: begin issue = 1'b1;                source_a = A_C23; source_b = B_B3; end
        7'd26: begin issue = 1'b1; first = 1'b1;  source_a = A_C13; source_b = B_B1; end
        7'd27: begin issue = 1'b1;                source_a = A_C23; source_b = B_B2; end
        7'd28: begin issue = 1'b1;                source_a = A_C33; source_b = B_B3; end
        7'd29: begin issue = 1'b1; first = 1'b1;  source_a = A_PD;  source_b = B_H33; end
        // scalings by the reciprocal
        7'd48: begin issue = 1'b1; first = 1'b1;  source_a = A_N3;  source_b = B_R; end
        7'd49: begin issue = 1'b1; first = 1'b1;  source_a = A_N1;  source_b = B_R; end
        7'd50: begin issue = 1'b1; first = 1'b1;  source_a = A_N2;  source_b = B_R; end
        // cos and sin of the new angle
        7'd54: begin issue = 1'b1; first = 1'b1;  source_a = A_TH;  source_b = B_TH; end
        7'd57: begin issue = 1'b1; first = 1'b1;  source_a = A_TH;  source_b = B_T2; end
        7'd60: begin issue = 1'b1; first = 1'b1;  source_a = A_SUM; source_b = B_CUBIC; end
        default: ;
      endcase
    end else if (composing) begin
      unique case (step)
        7'd1:  begin issue = 1'b1; first = 1'b1;  source_a = A_POSE_C; source_b = B_COS; end
        7'd2:  begin issue = 1'b1;                source_a = A_POSE_S; source_b = B_SIN; end
        7'd3:  begin issue = 1'b1; first = 1'b1;  source_a = A_POSE_S; source_b = B_COS; end
        7'd4:  begin issue = 1'b1; negate = 1'b1; source_a = A_POSE_C; source_b = B_SIN; end
        7'd6:  begin issue = 1'b1; first = 1'b1;  source_a = A_C1;     source_b = B_C1; end
        7'd8:  begin issue = 1'b1;                source_a = A_S1;     source_b = B_S1; end
        7'd12: begin issue = 1'b1; first = 1'b1;  source_a = A_C1;     source_b = B_F; end
        7'd13: begin issue = 1'b1; first = 1'b1;  source_a = A_S1;     source_b = B_F; end
        7'd16: begin issue = 1'b1; first = 1'b1;  source_a = A_POSE_C; source_b = B_TX; end
        7'd17: begin issue = 1'b1; negate = 1'b1; source_a = A_POSE_S; source_b = B_TY; end
        7'd18: begin issue = 1'b1; first = 1'b1;  source_a = A_POSE_S; source_b = B_TX; end
        7'd19: begin issue = 1'b1;                source_a = A_POSE_C; source_b = B_TY; end
        default: ;
      endcase
    end
  end

  // OPERAND A
  // Sums, cofactors and numerators are normalised on the way in, so no normalised
  // copy of them is stored.
  logic signed [48:0] wide_a;
  logic [5:0]         amount_a;
  logic signed [25:0] narrow_a;
  logic               use_wide_a;
  logic signed [23:0] normal_a;

  always_comb begin
    wide_a = '0;
    amount_a = '0;
    narrow_a = '0;
    use_wide_a = 1'b1;
    unique case (source_a)
      A_H11: begin wide_a = 49'(acc.h11); amount_a = 6'(exponent_sums); end
      A_H12: begin wide_a = 49'(acc.h12); amount_a = 6'(exponent_sums); end
      A_H13: begin wide_a = 49'(acc.h13); amount_a = 6'(exponent_sums) + 6'(shift_k); end
      A_H22: begin wide_a = 49'(acc.h22); amount_a = 6'(exponent_sums); end
      A_H23: begin wide_a = 49'(acc.h23); amount_a = 6'(exponent_sums) + 6'(shift_k); end
      A_C11: begin wide_a = c11; amount_a = 6'(exponent_cofactors); end
      A_C12: begin wide_a = c12; amount_a = 6'(exponent_cofactors); end
      A_C13: begin wide_a = c13; amount_a = 6'(exponent_cofactors); end
      A_C22: begin wide_a = 49'(c22); amount_a = 6'(exponent_cofactors); end
      A_C23: begin wide_a = 49'(c23); amount_a = 6'(exponent_cofactors); end
      A_C33: begin wide_a = 49'(c33); amount_a = 6'(exponent_cofactors); end
      A_N1:  begin wide_a = c11; amount_a = 6'(exponent_numerators); end
      A_N2:  begin wide_a = c12; amount_a = 6'(exponent_numerators); end
      A_N3:  begin wide_a = c13; amount_a = 6'(exponent_numerators); end
      A_PD:     begin use_wide_a = 1'b0; narrow_a = 26'(pd_high); end
      A_TH:     begin use_wide_a = 1'b0; narrow_a = 26'(th); end
      A_SUM:    begin use_wide_a = 1'b0; narrow_a = 26'(sum); end
      A_POSE_C: begin use_wide_a = 1'b0; narrow_a = 26'(pose.c); end
      A_POSE_S: begin use_wide_a = 1'b0; narrow_a = 26'(pose.s); end
      A_C1:     begin use_wide_a = 1'b0; narrow_a = 26'(pose_c1); end
      A_S1:     begin use_wide_a = 1'b0; narrow_a = 26'(pose_s1); end
      default:  use_wide_a = 1'b0;
    endcase
  end

  assign normal_a = 24'(wide_a >>> amount_a);
  assign operand_a = use_wide_a ? 26'(normal_a) : narrow_a;

  // OPERAND B
  logic signed [47:0] wide_b;
  logic [5:0]         amount_b;
  logic signed [25:0] narrow_b;
  logic               use_wide_b;
  logic signed [23:0] normal_b;

  always_comb begin
    wide_b = '0;
    amount_b = '0;
    narrow_b = '0;
    use_wide_b = 1'b1;
    unique case (source_b)
      B_H11: begin wide_b = acc.h11; amount_b = 6'(exponent_sums); end
      B_H12: begin wide_b = acc.h12; amount_b = 6'(exponent_sums); end
      B_H13: begin wide_b = acc.h13; amount_b = 6'(exponent_sums) + 6'(shift_k); end
      B_H22: begin wide_b = acc.h22; amount_b = 6'(exponent_sums); end
      B_H23: begin wide_b = acc.h23; amount_b = 6'(exponent_sums) + 6'(shift_k); end
      B_H33: begin wide_b = acc.h33; amount_b = 6'(exponent_sums) + 6'({shift_k, 1'b0}); end
      B_B1:  begin wide_b = acc.b1; amount_b = 6'(exponent_sums); end
      B_B2:  begin wide_b = acc.b2; amount_b = 6'(exponent_sums); end
      B_B3:  begin wide_b = acc.b3; amount_b = 6'(exponent_sums) + 6'(shift_k); end
      B_R:     begin use_wide_b = 1'b0; narrow_b = 26'(reciprocal); end
      B_TH:    begin use_wide_b = 1'b0; narrow_b = 26'(th); end
      B_T2:    begin use_wide_b = 1'b0; narrow_b = 26'(sum >>> 16); end
      B_CUBIC: begin use_wide_b = 1'b0; narrow_b = 26'sd43691; end
      B_COS:   begin use_wide_b = 1'b0; narrow_b = 26'(cosv); end
      B_SIN:   begin use_wide_b = 1'b0; narrow_b = 26'(sinv); end
      B_C1:    begin use_wide_b = 1'b0; narrow_b = 26'(pose_c1); end
      B_S1:    begin use_wide_b = 1'b0; narrow_b = 26'(pose_s1); end
      B_F:     begin use_wide_b = 1'b0; narrow_b = 26'(pose_f); end
      B_TX:    begin use_wide_b = 1'b0; narrow_b = 26'(tx); end
      B_TY:    begin use_wide_b = 1'b0; narrow_b = 26'(ty); end
      default: use_wide_b = 1'b0;
    endcase
  end

  assign normal_b = 24'(wide_b >>> amount_b);
  assign operand_b = use_wide_b ? 26'(normal_b) : narrow_b;

  // COMMON EXPONENT OF THE PRE-SCALED SUMS
  // The largest bit length of a set of values is the bit length of the OR of their
  // magnitudes, and max(0, blen(x) - 23) is blen(x >> 23), so only the bits from 23 up
  // are looked at.
  logic [24:0] magnitude_sums;
  logic [4:0]  length_sums;
  logic [3:0]  input_k;

  assign input_k = 4'd4 + 4'(level);

  function automatic logic [24:0] upper_magnitude(input logic signed [47:0] value,
                                                 input logic [3:0] shift);
    logic [47:0] magnitude;
    magnitude = (value ^ {48{value[47]}}) >> shift;
    return 25'(magnitude >> 23);
  endfunction

  assign magnitude_sums = upper_magnitude(acc.h11, 4'd0)
                        | upper_magnitude(acc.h12, 4'd0)
                        | upper_magnitude(acc.h13, input_k)
                        | upper_magnitude(acc.h22, 4'd0)
                        | upper_magnitude(acc.h23, input_k)
                        | upper_magnitude(acc.h33, {input_k[2:0], 1'b0})
                        | upper_magnitude(acc.b1, 4'd0)
                        | upper_magnitude(acc.b2, 4'd0)
                        | upper_magnitude(acc.b3, input_k);

  solver_blen #(.WIDTH(25)) u_blen_sums (
    .value  (magnitude_sums),
    .length (length_sums)
  );

  // BIT LENGTH ON THE SUM REGISTER
  // Cofactors and numerators are ORed into a running magnitude as they land, so the
  // exponent of a set is ready in the cycle its last member is in the sum register.
  logic [48:0] magnitude_sum;
  logic [25:0] magnitude_running;             // bits 48 to 23
  logic        running_clear;
  logic        running_keep;
  logic        running_use;
  logic [5:0]  length_sum;

  function automatic logic [48:0] magnitude49(input logic signed [48:0] value);
    return value ^ {49{value[48]}};
  endfunction

  assign magnitude_sum = magnitude49(49'(sum));
  assign running_clear = busy && (step == 7'd5 || step == 7'd25);
  assign running_keep = busy && (step == 7'd7 || step == 7'd9 || step == 7'd11
                                 || step == 7'd13 || step == 7'd28);
  assign running_use = busy && (step == 7'd15 || step == 7'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_running <= '0;
    end else if (running_clear) begin
      magnitude_running <= magnitude_sum[48:23];
    end else if (running_keep) begin
      magnitude_running <= magnitude_running | magnitude_sum[48:23];
    end
  end

  solver_blen #(.WIDTH(49)) u_blen_sum (
    .value  (running_use ? (magnitude_sum | {magnitude_running, 23'b0}) : magnitude_sum),
    .length (length_sum)
  );

  function automatic logic [4:0] common_exponent(input logic [5:0] length);
    return (length > 6'd23) ? 5'(length - 6'd23) : 5'd0;
  endfunction

  // RECIPROCAL OF THE DETERMINANT
  logic [23:0] divisor;

  assign divisor = 24'({sum[48:0], 24'b0} >> exponent_det);

  solver_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (busy && step == 7'd22),
    .divisor  (divisor),
    .advance  (busy && step >= 7'd23 && step <= 7'd47),
    .quotient (reciprocal)
  );

  // SINGULAR TEST
  logic [7:0] singular_left;
  logic [7:0] singular_right;
  logic       singular_now;

  assign singular_left = 8'(exponent_det) + 8'(exponent_cofactors) + 8'(singular_log2_latched);
  assign singular_right = 8'(length_sum) + 8'd23;
  assign singular_now = !det_positive || few_samples || (singular_left < singular_right);

  // SCALING
  // The product is scaled by a left shift of up to 12 or a right shift of up to 67.
  // Only the low 13 bits are formed, and a result that needs more is flagged as beyond
  // both clamps.
  logic [7:0]         right_amount;
  logic [5:0]         right_limited;
  logic signed [12:0] scaled_low;
  logic               scale_over_now;
  logic signed [12:0] scale_low;
  logic               scale_over;
  logic               scale_negative;

  always_comb begin
    if (step == 7'd51) begin
      right_amount = 8'd24 + 8'(shift_k) + 8'(exponent_det) - 8'(exponent_numerators);
    end else begin
      right_amount = 8'd33 + 8'(exponent_det) - 8'(exponent_numerators);
    end
  end

  assign right_limited = (right_amount > 8'd63) ? 6'd63 : 6'(right_amount);
  assign scaled_low = 13'($signed({sum[48:0], 15'b0}) >>> right_limited);
  assign scale_over_now = (sum[48:0] != '0) && (8'(length_sum) + 8'd2 >= right_amount);

  // UPDATE CLAMPS
  function automatic logic [13:0] clamp_step(input logic signed [12:0] low, input logic over,
                                             input logic negative, input logic [11:0] limit);
    logic signed [13:0] step_value;
    logic signed [13:0] bound;
    logic               cut;
    bound = $signed({2'b00, limit});
    step_value = -14'(low);
    cut = 1'b0;
    if (over) begin
      step_value = negative ? bound : -bound;
      cut = 1'b1;
    end else if (step_value > bound) begin
      step_value = bound;
      cut = 1'b1;
    end else if (step_value < -bound) begin
      step_value = -bound;
      cut = 1'b1;
    end
    return {cut, step_value[12:0]};
  endfunction

  logic [13:0]        dth_next;
  logic [13:0]        translation_next;
  logic signed [12:0] dth;
  logic signed [11:0] dx;
  logic signed [11:0] dy;

  assign dth_next = clamp_step(scale_low, scale_over, scale_negative, 12'd2048);
  assign translation_next = clamp_step(scale_low, scale_over, scale_negative, 12'd1024);

  // PARAMETER CLAMPS
  function automatic logic [16:0] clamp_parameter(input logic signed [16:0] value,
                                                  input logic [13:0] limit);
    logic signed [16:0] bound;
    bound = $signed({3'b000, limit});
    if (value > bound) begin
      return {1'b1, bound[15:0]};
    end else if (value < -bound) begin
      return {1'b1, 16'(-bound)};
    end
    return {1'b0, value[15:0]};
  endfunction

  function automatic logic signed [16:0] level_step(input logic signed [11:0] value,
                                                    input logic [1:0] step_level);
    unique case (step_level)
      2'd0:    return 17'(value) <<< 2;
      2'd1:    return 17'(value) <<< 1;
      default: return 17'(value);
    endcase
  endfunction

  logic [16:0] th_next;
  logic [16:0] tx_next;
  logic [16:0] ty_next;

  assign th_next = clamp_parameter(17'(th) + 17'(dth), 14'd8192);
  assign tx_next = clamp_parameter(17'(tx) + level_step(dx, level_latched), 14'd8192);
  assign ty_next = clamp_parameter(17'(ty) + level_step(dy, level_latched), 14'd4096);

  // CONVERGENCE
  logic [12:0] dx_size;
  logic [12:0] dy_size;
  logic [12:0] dth_size;

  assign dx_size = dx[11] ? 13'(-13'(dx)) : 13'(dx);
  assign dy_size = dy[11] ? 13'(-13'(dy)) : 13'(dy);
  assign dth_size = dth[12] ? 13'(-dth) : 13'(dth);

  // COS AND SIN
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  assign cos_next = 16'sd16384 - 16'((16'(t2) + 16'd4) >> 3);
  assign sin_next = 16'((17'(th) + 17'sd2) >>> 2) - 16'((sum + (52'sd1 <<< 35)) >>> 36);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      composing <= 1'b0;
      step <= '0;
      iter_done <= 1'b0;
      pose_done <= 1'b0;
    end else begin
      iter_done <= 1'b0;
      pose_done <= 1'b0;
      if (start_iteration) begin
        busy <= 1'b1;
        step <= 7'd1;
      end else if (start_pose) begin
        composing <= 1'b1;
        step <= 7'd1;
      end else if (busy) begin
        step <= step + 7'd1;
        if ((step == 7'd32 && singular_now) || step == 7'd63) begin
          busy <= 1'b0;
          iter_done <= 1'b1;
        end
      end else if (composing) begin
        step <= step + 7'd1;
        if (step == 7'd22) begin
          composing <= 1'b0;
          pose_done <= 1'b1;
        end
      end
    end
  end

  assign idle = !busy && !composing && !iter_done && !pose_done;

  // REGISTRATION DATAPATH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_latched <= '0;
      singular_log2_latched <= '0;
      conv_t_latched <= '0;
      conv_theta_latched <= '0;
      few_samples <= 1'b0;
      exponent_sums <= '0;
      exponent_cofactors <= '0;
      exponent_numerators <= '0;
      exponent_det <= '0;
      det_positive <= 1'b0;
      pd_high <= '0;
      c11 <= '0;
      c12 <= '0;
      c13 <= '0;
      c22 <= '0;
      c23 <= '0;
      c33 <= '0;
      scale_low <= '0;
      scale_over <= 1'b0;
      scale_negative <= 1'b0;
      dth <= '0;
      dx <= '0;
      dy <= '0;
      t2 <= '0;
    end else if (start_iteration) begin
      level_latched <= level;
      singular_log2_latched <= singular_log2;
      conv_t_latched <= conv_t;
      conv_theta_latched <= conv_theta;
      few_samples <= acc.nvalid < 14'd16;
      exponent_sums <= length_sums;
    end else if (busy) begin
      unique case (step)
        7'd5:  c11 <= 49'(sum);
        7'd7:  c12 <= 49'(sum);
        7'd9:  c13 <= 49'(sum);
        7'd11: c22 <= 48'(sum);
        7'd13: c23 <= 48'(sum);
        7'd15: begin
          c33 <= 48'(sum);
          exponent_cofactors <= common_exponent(length_sum);
        end
        7'd16: pd_high <= 25'(sum >>> 23);
        7'd21: begin
          exponent_det <= length_sum;
          det_positive <= sum > 52'sd0;
        end
        7'd25: c11 <= 49'(sum);
        7'd28: c12 <= 49'(sum);
        7'd31: begin
          c13 <= 49'(sum);
          exponent_numerators <= common_exponent(length_sum);
        end
        7'd51: begin
          scale_low <= scaled_low;
          scale_over <= scale_over_now;
          scale_negative <= sum[48];
        end
        7'd52: begin
          dth <= dth_next[12:0];
          scale_low <= scaled_low;
          scale_over <= scale_over_now;
          scale_negative <= sum[48];
        end
        7'd53: begin
          dx <= 12'(translation_next[12:0]);
          scale_low <= scaled_low;
          scale_over <= scale_over_now;
          scale_negative <= sum[48];
        end
        7'd54: dy <= 12'(translation_next[12:0]);
        7'd57: t2 <= 11'(sum >>> 16);
        default: ;
      endcase
    end
  end

  // PARAMETERS AND FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx <= '0;
      ty <= '0;
      th <= '0;
      cosv <= 16'sd16384;
      sinv <= '0;
      singular <= 1'b0;
      converged <= 1'b0;
      clamped <= 1'b0;
    end else if (init) begin
      tx <= '0;
      ty <= '0;
      th <= '0;
      cosv <= 16'sd16384;
      sinv <= '0;
      singular <= 1'b0;
      converged <= 1'b0;
      clamped <= 1'b0;
    end else if (start_iteration) begin
      singular <= 1'b0;
      converged <= 1'b0;
    end else if (busy) begin
      unique case (step)
        7'd32: singular <= singular_now;
        7'd52: clamped <= clamped | dth_next[13];
        7'd53: begin
          clamped <= clamped | translation_next[13] | th_next[16];
          th <= th_next[15:0];
        end
        7'd54: begin
          clamped <= clamped | translation_next[13] | tx_next[16];
          tx <= tx_next[15:0];
        end
        7'd55: begin
          clamped <= clamped | ty_next[16];
          ty <= ty_next[15:0];
          converged <= (dx_size <= 13'(conv_t_latched))
                    && (dy_size <= 13'(conv_t_latched))
                    && (dth_size <= 13'(conv_theta_latched));
        end
        7'd63: begin
          cosv <= cos_next;
          sinv <= sin_next;
        end
        default: ;
      endcase
    end
  end

  // POSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose <= POSE_FIRST;
      pose_c1 <= '0;
      pose_s1 <= '0;
      pose_f <= '0;
    end else if (pose_first) begin
      pose <= POSE_FIRST;
    end else if (composing) begin
      unique case (step)
        7'd5:  pose_c1 <= 18'(sum >>> 14);
        7'd7:  pose_s1 <= 18'(sum >>> 14);
        7'd11: pose_f <= 18'(((52'sd3 <<< 28) - sum) >>> 15);
        7'd15: pose.c <= 16'(sum >>> 14);
        7'd16: pose.s <= 16'(sum >>> 14);
        7'd20: pose.ox <= pose.ox - 32'(sum >>> 14);
        7'd22: pose.oy <= pose.oy - 32'(sum >>> 14);
        default: ;
      endcase
    end
  end

endmodule
