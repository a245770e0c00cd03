// Three-stage multiply-accumulate unit shared by every product of the solver.
module solver_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               first,        // start a new sum
  input  logic               negate,       // subtract the product
  input  logic signed [25:0] operand_a,
  input  logic signed [23:0] operand_b,
  output logic signed [48:0] sum
);

  // OPERAND STAGE
  logic               operand_valid;
  logic               operand_first;
  logic               operand_negate;
  logic signed [25:0] a;
  logic signed [23:0] b;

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

  // PRODUCT STAGE
  // Every product and every running sum of the schedule stays below 2^48 in
  // magnitude, so 49 bits hold them exactly.
  logic               product_valid;
  logic               product_first;
  logic               product_negate;
  logic signed [48:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product <= '0;
    end else begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        product_first <= operand_first;
        product_negate <= operand_negate;
        product <= a * b;
      end
    end
  end

  // SUM STAGE
  logic signed [48:0] base;
  logic signed [48:0] term;

  assign base = product_first ? '0 : sum;
  assign term = product_negate ? -product : product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (product_valid) begin
      sum <= base + term;
    end
  end

endmodule
