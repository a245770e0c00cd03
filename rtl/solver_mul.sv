// Three-stage multiply-accumulate unit shared by every product of the solver.
module solver_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first,        // start a new sum
  input  logic               negate,       // subtract the product
  input  logic signed [48:0] start,        // start of a new sum, a cycle before it lands
  input  logic signed [25:0] operand_a,
  input  logic signed [23:0] operand_b,
  output logic signed [48:0] sum
);

  // Every register loads in every cycle, because a hold would cost a multiplexer
  // per bit. Outside an issue operand B is zero, so the sum then adds a zero
  // product and keeps its value.

  // OPERAND AND PRODUCT STAGES
  logic               operand_first;
  logic               operand_negate;
  logic signed [25:0] a;
  logic signed [23:0] b;
  logic               product_first;
  logic               product_negate;
  logic signed [48:0] product;

  // Every product and every running sum of the schedule stays below 2^48 in
  // magnitude, so 49 bits hold them exactly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first <= 1'b0;
      operand_negate <= 1'b0;
      a <= '0;
      b <= '0;
      product_first <= 1'b0;
      product_negate <= 1'b0;
      product <= '0;
    end else begin
      operand_first <= first;
      operand_negate <= negate;
      a <= operand_a;
      b <= operand_b;
      product_first <= operand_first;
      product_negate <= operand_negate;
      product <= a * b;
    end
  end

  // SUM STAGE
  logic signed [48:0] base;
  logic signed [48:0] term;

  assign base = product_first ? start : sum;
  assign term = product_negate ? -product : product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= base + term;
    end
  end

endmodule
