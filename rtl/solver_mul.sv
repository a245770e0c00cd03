// Three-stage multiply-accumulate unit shared by every product of the solver.
module solver_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               first,        // start a new sum
  input  logic               negate,       // subtract the product
  input  logic signed [25:0] operand_a,
  input  logic signed [25:0] operand_b,
  output logic signed [51:0] sum
);

  // OPERAND STAGE
  logic               operand_valid;
  logic               operand_first;
  logic               operand_negate;
  logic signed [25:0] a;
  logic signed [25:0] b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_negate <= 1'b0;
      a <= '0;
      b <= '0;
    end else begin
      operand_valid <= issue;
      if (issue) begin
        operand_first <= first;
        operand_negate <= negate;
        a <= operand_a;
        b <= operand_b;
      end
    end
  end

  // PARTIAL PRODUCT STAGE
  // The low half of b is taken unsigned, so the two halves add back to a * b.
  logic               partial_valid;
  logic               partial_first;
  logic               partial_negate;
  logic signed [39:0] partial_low;
  logic signed [38:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_negate <= 1'b0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= operand_valid;
      if (operand_valid) begin
        partial_first <= operand_first;
        partial_negate <= operand_negate;
        partial_low <= a * $signed({1'b0, b[12:0]});
        partial_high <= a * $signed(b[25:13]);
      end
    end
  end

  // SUM STAGE
  logic signed [51:0] product;
  logic signed [51:0] base;
  logic signed [51:0] term;

  assign product = 52'(partial_low) + (52'(partial_high) <<< 13);
  assign base = partial_first ? '0 : sum;
  assign term = partial_negate ? -product : product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (partial_valid) begin
      sum <= base + term;
    end
  end

endmodule
