// Adds the products of all lanes of one beat.
module lane_tree
  import efov_pkg::*;
#(
  parameter int LANES = 2
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  clk,                   // unused at one lane
  input  logic                  rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  in_valid,
  input  logic                  in_last,
  input  products_t [LANES-1:0] prod,
  input  logic [LANES-1:0]      prod_valid,
  input  logic [LANES-1:0]      prod_masked,

  output logic                  sum_valid,
  output logic                  sum_last,
  output system_t               sum
);

  localparam int FIELDS = 9;
  localparam int GROWTH = $clog2(LANES);               // bits added by the lanes
  localparam bit STAGE = (LANES > 1);                  // register the sum
  localparam int WIDTHS [FIELDS] = '{17, 17, 26, 17, 26, 33, 22, 22, 30};

  // PRODUCTS AS AN ARRAY
  typedef logic signed [32:0] wide_t;

  function automatic wide_t field(products_t p, int index);
    case (index)
      0: return wide_t'(p.a11);
      1: return wide_t'(p.a12);
      2: return wide_t'(p.a13);
      3: return wide_t'(p.a22);
      4: return wide_t'(p.a23);
      5: return wide_t'(p.a33);
      6: return wide_t'(p.b1);
      7: return wide_t'(p.b2);
      default: return wide_t'(p.b3);
    endcase
  endfunction

  // SUMS PER FIELD
  // Three lanes first pass a carry-save adder, so each field still needs only one
  // carry-propagate adder ahead of its register (Dadda and Piuri, "Pipelined
  // Adders", section 4). A single lane's products go straight to the accumulators,
  // which then add the multipliers' output in the same cycle. Every product of an
  // empty or masked sample is zero, so the registers need no enable.
  logic [FIELDS-1:0][47:0] total;

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int W = WIDTHS[f] + GROWTH;

    logic signed [LANES-1:0][W-1:0] operand;
    logic signed [W-1:0]            sum_next;
    logic signed [W-1:0]            sum_q;

    for (genvar l = 0; l < LANES; l++) begin : g_operand
      assign operand[l] = W'(field(prod[l], f));
    end

    if (LANES == 1) begin : g_one
      assign sum_next = operand[0];
    end else if (LANES == 2) begin : g_two
      assign sum_next = operand[0] + operand[1];
    end else begin : g_three
      logic [W-1:0] partial;
      logic [W-1:0] carry;

      csa_adder #(
        .WIDTH (W)
      ) u_csa (
        .a     (operand[0]),
        .b     (operand[1]),
        .c     (operand[2]),
        .sum   (partial),
        .carry (carry)
      );

      assign sum_next = partial + W'({carry, 1'b0});
    end

    if (STAGE) begin : g_stage
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_q <= '0;
        end else begin
          sum_q <= sum_next;
        end
      end
    end else begin : g_direct
      assign sum_q = sum_next;
    end

    assign total[f] = 48'(sum_q);
  end

  // SAMPLE COUNTS
  logic [1:0] valid_count;
  logic [1:0] masked_count;

  always_comb begin
    valid_count = '0;
    masked_count = '0;
    for (int l = 0; l < LANES; l++) begin
      valid_count = valid_count + 2'(prod_valid[l]);
      masked_count = masked_count + 2'(prod_masked[l]);
    end
  end

  logic       valid_q;
  logic       last_q;
  logic [1:0] valid_count_q;
  logic [1:0] masked_count_q;

  if (STAGE) begin : g_count_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        last_q <= 1'b0;
        valid_count_q <= '0;
        masked_count_q <= '0;
      end else begin
        valid_q <= in_valid;
        last_q <= in_last;
        valid_count_q <= valid_count;
        masked_count_q <= masked_count;
      end
    end
  end else begin : g_count_direct
    assign valid_q = in_valid;
    assign last_q = in_last;
    assign valid_count_q = valid_count;
    assign masked_count_q = masked_count;
  end

  // OUTPUTS
  assign sum_valid = valid_q;
  assign sum_last = last_q;
  assign sum.h11 = total[0];
  assign sum.h12 = total[1];
  assign sum.h13 = total[2];
  assign sum.h22 = total[3];
  assign sum.h23 = total[4];
  assign sum.h33 = total[5];
  assign sum.b1 = total[6];
  assign sum.b2 = total[7];
  assign sum.b3 = total[8];
  assign sum.nvalid = 14'(valid_count_q);
  assign sum.nmasked = 14'(masked_count_q);

endmodule
