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
  logic [5:0]         length_pd;              // blen(pd)
  logic signed [48:0] c11;                    // then n1
  logic signed [48:0] c12;                    // then n2
  logic signed [48:0] c13;                    // then n3
  logic signed [47:0] c22;                    // also C1 of the pose, then th th
  logic signed [47:0] c23;                    // also S1 of the pose
  logic signed [47:0] c33;                    // also f of the pose, before its shift

  // Outside a registration the cofactor registers are free, so the pose
  // composition and the cos chain keep their raw sums there.
  logic signed [17:0] pose_c1;
  logic signed [17:0] pose_s1;
  logic signed [17:0] pose_f;
  logic [10:0]        t2;

  assign pose_c1 = c22[31:14];
  assign pose_s1 = c23[31:14];
  assign pose_f = c33[32:15];
  assign t2 = 11'(c22 >>> 16);

  // MULTIPLIER
  // Operand A is 26 bits because it takes the reciprocal, operand B 24 bits.
  typedef enum logic [4:0] {
    N_NONE, N_H11, N_H12, N_H13, N_H22, N_H23,
    N_C11, N_C12, N_C13, N_C22, N_C23, N_C33,
    N_N1, N_N2, N_N3, N_DIVISOR, N_SCALE
  } normal_source_t;

  typedef enum logic [3:0] {
    A_NORMAL, A_PD, A_TH, A_SUM, A_POSE_C, A_POSE_S, A_C1, A_S1, A_RECIPROCAL
  } source_a_t;

  typedef enum logic [4:0] {
    B_NONE, B_H11, B_H12, B_H13, B_H33, B_B1, B_B2, B_B3,
    B_NORMAL_A, B_TH, B_T2, B_CUBIC, B_COS, B_SIN, B_C1, B_S1, B_F, B_TX, B_TY
  } source_b_t;

  normal_source_t     source_normal;
  source_a_t          source_a;
  source_b_t          source_b;
  logic               first;
  logic               negate;
  logic signed [48:0] start;
  logic signed [25:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [48:0] sum;
  logic [24:0]        reciprocal;

  solver_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .first     (first),
    .negate    (negate),
    .start     (start),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (sum)
  );

  // ISSUE SCHEDULE
  always_comb begin
    first = 1'b0;
    negate = 1'b0;
    source_normal = N_NONE;
    source_a = A_NORMAL;
    source_b = B_NONE;
    if (busy) begin
      unique case (step)
        // cofactors, with squares taking operand B from the normaliser of A
        7'd1:  begin first = 1'b1;  source_normal = N_H22; source_b = B_H33; end
        7'd2:  begin negate = 1'b1; source_normal = N_H23; source_b = B_NORMAL_A; end
        7'd3:  begin first = 1'b1;  source_normal = N_H23; source_b = B_H13; end
        7'd4:  begin negate = 1'b1; source_normal = N_H12; source_b = B_H33; end
        7'd5:  begin first = 1'b1;  source_normal = N_H23; source_b = B_H12; end
        7'd6:  begin negate = 1'b1; source_normal = N_H22; source_b = B_H13; end
        7'd7:  begin first = 1'b1;  source_normal = N_H11; source_b = B_H33; end
        7'd8:  begin negate = 1'b1; source_normal = N_H13; source_b = B_NORMAL_A; end
        7'd9:  begin first = 1'b1;  source_normal = N_H12; source_b = B_H13; end
        7'd10: begin negate = 1'b1; source_normal = N_H23; source_b = B_H11; end
        7'd11: begin first = 1'b1;  source_normal = N_H22; source_b = B_H11; end
        7'd12: begin negate = 1'b1; source_normal = N_H12; source_b = B_NORMAL_A; end
        // The sum holds h11 h22, the first product of c33, in cycle 14.
        7'd14: begin first = 1'b1;  source_a = A_PD; source_b = B_H33; end
        // determinant
        7'd16: begin first = 1'b1;  source_normal = N_C11; source_b = B_H11; end
        7'd17: begin                source_normal = N_C12; source_b = B_H12; end
        7'd18: begin                source_normal = N_C13; source_b = B_H13; end
        // The normaliser of operand A aligns the determinant for the divider.
        7'd22: source_normal = N_DIVISOR;
        // numerators
        7'd23: begin first = 1'b1;  source_normal = N_C11; source_b = B_B1; end
        7'd24: begin                source_normal = N_C12; source_b = B_B2; end
        7'd25: begin                source_normal = N_C13; source_b = B_B3; end
        7'd26: begin first = 1'b1;  source_normal = N_C12; source_b = B_B1; end
        7'd27: begin                source_normal = N_C22; source_b = B_B2; end
        7'd28: begin                source_normal = N_C23; source_b = B_B3; end
        7'd29: begin first = 1'b1;  source_normal = N_C13; source_b = B_B1; end
        7'd30: begin                source_normal = N_C23; source_b = B_B2; end
        7'd31: begin                source_normal = N_C33; source_b = B_B3; end
        // scalings by the reciprocal, the numerator normalised on side A
        7'd48: begin
          first = 1'b1;
          source_normal = N_N3; source_a = A_RECIPROCAL; source_b = B_NORMAL_A;
        end
        7'd49: begin
          first = 1'b1;
          source_normal = N_N1; source_a = A_RECIPROCAL; source_b = B_NORMAL_A;
        end
        7'd50: begin
          first = 1'b1;
          source_normal = N_N2; source_a = A_RECIPROCAL; source_b = B_NORMAL_A;
        end
        // scaled updates
        7'd51, 7'd52, 7'd53: source_normal = N_SCALE;
        // cos and sin of the new angle
        7'd54: begin first = 1'b1;  source_a = A_TH;  source_b = B_TH; end
        7'd57: begin first = 1'b1;  source_a = A_TH;  source_b = B_T2; end
        7'd60: begin first = 1'b1;  source_a = A_SUM; source_b = B_CUBIC; end
        default: ;
      endcase
    end else if (composing) begin
      unique case (step)
        7'd1:  begin first = 1'b1;  source_a = A_POSE_C; source_b = B_COS; end
        7'd2:  begin                source_a = A_POSE_S; source_b = B_SIN; end
        7'd3:  begin first = 1'b1;  source_a = A_POSE_S; source_b = B_COS; end
        7'd4:  begin negate = 1'b1; source_a = A_POSE_C; source_b = B_SIN; end
        7'd6:  begin first = 1'b1; negate = 1'b1; source_a = A_C1; source_b = B_C1; end
        7'd8:  begin negate = 1'b1;              source_a = A_S1; source_b = B_S1; end
        7'd12: begin first = 1'b1;  source_a = A_C1;     source_b = B_F; end
        7'd13: begin first = 1'b1;  source_a = A_S1;     source_b = B_F; end
        7'd16: begin first = 1'b1; negate = 1'b1; source_a = A_POSE_C; source_b = B_TX; end
        7'd17: begin                              source_a = A_POSE_S; source_b = B_TY; end
        7'd18: begin first = 1'b1; negate = 1'b1; source_a = A_POSE_S; source_b = B_TX; end
        7'd19: begin negate = 1'b1;               source_a = A_POSE_C; source_b = B_TY; end
        default: ;
      endcase
    end
  end

  // START OF A NEW SUM
  // A few sums start from a value other than zero, which saves an adder after the
  // sum register. The value is given in the cycle before the first product lands.
  // The rounding of sin starts at 2^35. The pose factor f starts at 3 * 2^28 with
  // both squares subtracted. Each pose offset o starts at (o * 2^14 + 2^14 - 1)
  // with its rotated translation x subtracted, so that (sum >> 14) is
  // o - (x >> 14).
  always_comb begin
    start = '0;
    if (busy && step == 7'd62) begin
      start = 49'sd1 <<< 35;
    end else if (composing && step == 7'd8) begin
      start = 49'sd3 <<< 28;
    end else if (composing && step == 7'd18) begin
      start = 49'($signed({pose.ox, 14'h3fff}));
    end else if (composing && step == 7'd20) begin
      start = 49'($signed({pose.oy, 14'h3fff}));
    end
  end

  // DIVISOR AND SCALE ALIGNMENT
  // The divisor is a window of the sum register that may reach below bit 0, so
  // the sum is offered twice, as it is and raised by 24 bits. The scaled update
  // takes bits from (right_amount - 15) up. A shift below 15 would reach below bit
  // 0 too, but then every product other than zero has at least 23 bits and is
  // flagged as beyond both clamps, so the window is never used.
  logic signed [48:0] sum_raised;
  logic [7:0]         right_amount;
  logic [7:0]         right_plain;

  assign sum_raised = {sum[24:0], 24'b0};

  always_comb begin
    if (step == 7'd51) begin
      right_amount = 8'd24 + 8'(shift_k) + 8'(exponent_det) - 8'(exponent_numerators);
    end else begin
      right_amount = 8'd33 + 8'(exponent_det) - 8'(exponent_numerators);
    end
  end

  assign right_plain = right_amount - 8'd15;

  // OPERAND A
  // Sums, cofactors and numerators are normalised on the way in, so no normalised
  // copy of them is stored.
  logic signed [48:0] wide_a;
  logic [5:0]         amount_a;
  logic signed [23:0] normal_a;

  always_comb begin
    wide_a = '0;
    amount_a = '0;
    unique case (source_normal)
      N_H11: begin wide_a = 49'(acc.h11); amount_a = 6'(exponent_sums); end
      N_H12: begin wide_a = 49'(acc.h12); amount_a = 6'(exponent_sums); end
      N_H13: begin wide_a = 49'(acc.h13); amount_a = 6'(exponent_sums) + 6'(shift_k); end
      N_H22: begin wide_a = 49'(acc.h22); amount_a = 6'(exponent_sums); end
      N_H23: begin wide_a = 49'(acc.h23); amount_a = 6'(exponent_sums) + 6'(shift_k); end
      N_C11: begin wide_a = c11; amount_a = 6'(exponent_cofactors); end
      N_C12: begin wide_a = c12; amount_a = 6'(exponent_cofactors); end
      N_C13: begin wide_a = c13; amount_a = 6'(exponent_cofactors); end
      N_C22: begin wide_a = 49'(c22); amount_a = 6'(exponent_cofactors); end
      N_C23: begin wide_a = 49'(c23); amount_a = 6'(exponent_cofactors); end
      N_C33: begin wide_a = 49'(c33); amount_a = 6'(exponent_cofactors); end
      N_N1:  begin wide_a = c11; amount_a = 6'(exponent_numerators); end
      N_N2:  begin wide_a = c12; amount_a = 6'(exponent_numerators); end
      N_N3:  begin wide_a = c13; amount_a = 6'(exponent_numerators); end
      N_DIVISOR: begin
        if (exponent_det >= 6'd24) begin
          wide_a = sum;
          amount_a = exponent_det - 6'd24;
        end else begin
          wide_a = sum_raised;
          amount_a = exponent_det;
        end
      end
      N_SCALE: begin
        wide_a = sum;
        if (right_amount < 8'd15) begin
          amount_a = '0;
        end else if (right_plain > 8'd63) begin
          amount_a = 6'd63;
        end else begin
          amount_a = 6'(right_plain);
        end
      end
      default: ;
    endcase
  end

  assign normal_a = 24'(wide_a >>> amount_a);

  always_comb begin
    unique case (source_a)
      A_PD:         operand_a = 26'(sum >>> 23);
      A_TH:         operand_a = 26'(th);
      A_SUM:        operand_a = 26'(sum);
      A_POSE_C:     operand_a = 26'(pose.c);
      A_POSE_S:     operand_a = 26'(pose.s);
      A_C1:         operand_a = 26'(pose_c1);
      A_S1:         operand_a = 26'(pose_s1);
      A_RECIPROCAL: operand_a = 26'(reciprocal);
      default:      operand_a = 26'(normal_a);
    endcase
  end

  // OPERAND B
  logic signed [47:0] wide_b;
  logic [5:0]         amount_b;
  logic signed [23:0] narrow_b;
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
      B_H33: begin wide_b = acc.h33; amount_b = 6'(exponent_sums) + 6'({shift_k, 1'b0}); end
      B_B1:  begin wide_b = acc.b1; amount_b = 6'(exponent_sums); end
      B_B2:  begin wide_b = acc.b2; amount_b = 6'(exponent_sums); end
      B_B3:  begin wide_b = acc.b3; amount_b = 6'(exponent_sums) + 6'(shift_k); end
      B_NORMAL_A: begin use_wide_b = 1'b0; narrow_b = normal_a; end
      B_TH:    begin use_wide_b = 1'b0; narrow_b = 24'(th); end
      B_T2:    begin use_wide_b = 1'b0; narrow_b = 24'(sum >>> 16); end
      B_CUBIC: begin use_wide_b = 1'b0; narrow_b = 24'sd43691; end
      B_COS:   begin use_wide_b = 1'b0; narrow_b = 24'(cosv); end
      B_SIN:   begin use_wide_b = 1'b0; narrow_b = 24'(sinv); end
      B_C1:    begin use_wide_b = 1'b0; narrow_b = 24'(pose_c1); end
      B_S1:    begin use_wide_b = 1'b0; narrow_b = 24'(pose_s1); end
      B_F:     begin use_wide_b = 1'b0; narrow_b = 24'(pose_f); end
      B_TX:    begin use_wide_b = 1'b0; narrow_b = 24'(tx); end
      B_TY:    begin use_wide_b = 1'b0; narrow_b = 24'(ty); end
      default: use_wide_b = 1'b0;
    endcase
  end

  assign normal_b = 24'(wide_b >>> amount_b);
  assign operand_b = use_wide_b ? normal_b : narrow_b;

  // COMMON EXPONENT OF THE PRE-SCALED SUMS
  // The largest bit length of a set of values is the bit length of the OR of their
  // magnitudes, and max(0, blen(x) - 23) is blen(x >> 23), so only the bits from 23 up
  // are looked at. Sums with the same pre-scale are ORed before their one shift.
  logic [47:0] magnitude_plain;
  logic [47:0] magnitude_once;
  logic [47:0] magnitude_twice;
  logic [24:0] magnitude_sums;
  logic [4:0]  length_sums;
  logic [3:0]  input_k;

  assign input_k = 4'd4 + 4'(level);

  function automatic logic [47:0] magnitude48(input logic signed [47:0] value);
    return value ^ {48{value[47]}};
  endfunction

  assign magnitude_plain = magnitude48(acc.h11) | magnitude48(acc.h12) | magnitude48(acc.h22)
                         | magnitude48(acc.b1) | magnitude48(acc.b2);
  assign magnitude_once = magnitude48(acc.h13) | magnitude48(acc.h23) | magnitude48(acc.b3);
  assign magnitude_twice = magnitude48(acc.h33);
  assign magnitude_sums = 25'(magnitude_plain >> 23)
                        | 25'((magnitude_once >> input_k) >> 23)
                        | 25'((magnitude_twice >> {input_k[2:0], 1'b0}) >> 23);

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

  assign magnitude_sum = magnitude49(sum);
  assign running_clear = busy && (step == 7'd5 || step == 7'd28);
  assign running_keep = busy && (step == 7'd7 || step == 7'd9 || step == 7'd11
                                 || step == 7'd13 || step == 7'd31);
  assign running_use = busy && (step == 7'd15 || step == 7'd34);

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
  solver_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (busy && step == 7'd22),
    .divisor  (normal_a),
    .advance  (busy && step >= 7'd23 && step <= 7'd47),
    .quotient (reciprocal)
  );

  // SINGULAR TEST
  // Taken when the determinant is complete in cycle 21, acted on in cycle 32.
  logic [7:0] singular_left;
  logic [7:0] singular_right;
  logic       singular_now;

  assign singular_left = 8'(length_sum) + 8'(exponent_cofactors) + 8'(singular_log2_latched);
  assign singular_right = 8'(length_pd) + 8'd23;
  assign singular_now = (sum <= 49'sd0) || few_samples || (singular_left < singular_right);

  // SCALING
  // Only the low 13 bits of the scaled product are formed, and a result that needs
  // more is flagged as beyond both clamps.
  logic               scale_over_now;
  logic signed [12:0] scale_low;
  logic               scale_over;
  logic               scale_negative;

  assign scale_over_now = (sum != '0) && (8'(length_sum) + 8'd2 >= right_amount);

  // Loaded in every cycle, read in the cycle after 51, 52 and 53.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_low <= '0;
      scale_over <= 1'b0;
      scale_negative <= 1'b0;
    end else begin
      scale_low <= normal_a[12:0];
      scale_over <= scale_over_now;
      scale_negative <= sum[48];
    end
  end

  // UPDATE CLAMPS
  // One clamp for the three steps and one for the three parameters, used in
  // cycles 52 (angle), 53 (x) and 54 (y).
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

  logic               update_angle;
  logic [13:0]        step_next;
  logic signed [12:0] step_value;
  logic [12:0]        step_size;
  logic signed [15:0] parameter_now;
  logic signed [16:0] parameter_step;
  logic [13:0]        parameter_limit;
  logic [16:0]        parameter_next;
  logic               step_small;

  assign update_angle = (step == 7'd52);
  assign step_next = clamp_step(scale_low, scale_over, scale_negative,
                                update_angle ? 12'd2048 : 12'd1024);
  assign step_value = step_next[12:0];
  assign step_size = step_value[12] ? 13'(-step_value) : 13'(step_value);
  assign step_small = step_size <= (update_angle ? 13'(conv_theta_latched) : 13'(conv_t_latched));

  always_comb begin
    unique case (step)
      7'd52: begin
        parameter_now = th;
        parameter_step = 17'(step_value);
        parameter_limit = 14'd8192;
      end
      7'd53: begin
        parameter_now = tx;
        parameter_step = level_step(12'(step_value), level_latched);
        parameter_limit = 14'd8192;
      end
      default: begin
        parameter_now = ty;
        parameter_step = level_step(12'(step_value), level_latched);
        parameter_limit = 14'd4096;
      end
    endcase
  end

  assign parameter_next = clamp_parameter(17'(parameter_now) + parameter_step, parameter_limit);

  // COS AND SIN
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;

  assign cos_next = 16'sd16384 - 16'((16'(t2) + 16'd4) >> 3);
  assign sin_next = 16'((17'(th) + 17'sd2) >>> 2) - 16'(sum >>> 36);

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
        if ((step == 7'd32 && singular) || step == 7'd63) begin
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
      length_pd <= '0;
    end else if (start_iteration) begin
      level_latched <= level;
      singular_log2_latched <= singular_log2;
      conv_t_latched <= conv_t;
      conv_theta_latched <= conv_theta;
      few_samples <= acc.nvalid < 14'd16;
      exponent_sums <= length_sums;
    end else if (busy) begin
      unique case (step)
        7'd15: exponent_cofactors <= common_exponent(length_sum);
        7'd17: length_pd <= length_sum;
        7'd21: exponent_det <= length_sum;
        7'd34: exponent_numerators <= common_exponent(length_sum);
        default: ;
      endcase
    end
  end

  // COFACTORS AND NUMERATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c11 <= '0;
      c12 <= '0;
      c13 <= '0;
      c22 <= '0;
      c23 <= '0;
      c33 <= '0;
    end else begin
      if (busy && (step == 7'd5 || step == 7'd28)) begin
        c11 <= sum;
      end
      if (busy && (step == 7'd7 || step == 7'd31)) begin
        c12 <= sum;
      end
      if (busy && (step == 7'd9 || step == 7'd34)) begin
        c13 <= sum;
      end
      if ((busy && (step == 7'd11 || step == 7'd57)) || (composing && step == 7'd5)) begin
        c22 <= 48'(sum);
      end
      if ((busy && step == 7'd13) || (composing && step == 7'd7)) begin
        c23 <= 48'(sum);
      end
      if ((busy && step == 7'd15) || (composing && step == 7'd11)) begin
        c33 <= 48'(sum);
      end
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
        7'd21: singular <= singular_now;
        7'd52: begin
          clamped <= clamped | step_next[13] | parameter_next[16];
          converged <= step_small;
          th <= parameter_next[15:0];
        end
        7'd53: begin
          clamped <= clamped | step_next[13] | parameter_next[16];
          converged <= converged & step_small;
          tx <= parameter_next[15:0];
        end
        7'd54: begin
          clamped <= clamped | step_next[13] | parameter_next[16];
          converged <= converged & step_small;
          ty <= parameter_next[15:0];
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
    end else if (pose_first) begin
      pose <= POSE_FIRST;
    end else if (composing) begin
      unique case (step)
        7'd15: pose.c <= 16'(sum >>> 14);
        7'd16: pose.s <= 16'(sum >>> 14);
        7'd20: pose.ox <= 32'(sum >>> 14);
        7'd22: pose.oy <= 32'(sum >>> 14);
        default: ;
      endcase
    end
  end

endmodule
