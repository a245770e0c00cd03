// Radix-2 restoring divider for the reciprocal 2^47 / d of a normalised determinant.
module solver_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [23:0] divisor,      // in [2^23, 2^24)
  input  logic        advance,      // one quotient bit
  output logic [24:0] quotient
);

  logic [23:0] d;
  logic [24:0] remainder;
  logic [24:0] difference;
  logic        borrow;

  // The first 23 dividend bits are below d and need no step, so the remainder starts
  // at 2^23 and 25 steps give the whole quotient.
  assign {borrow, difference} = {1'b0, remainder} - {2'b00, d};

  // The remainder steps on in every cycle after the load, since only the 25
  // steps that the quotient takes matter. Those steps replace every quotient bit,
  // so the quotient needs no clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
      remainder <= '0;
    end else if (load) begin
      d <= divisor;
      remainder <= 25'd1 << 23;
    end else begin
      remainder <= borrow ? remainder << 1 : difference << 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else if (advance) begin
      quotient <= {quotient[23:0], !borrow};
    end
  end

endmodule
