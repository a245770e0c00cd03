// Carry-save adder: three operands in, a sum word and a carry word out.
module csa_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry   // weight 2^(i+1) for bit i
);

  assign sum = a ^ b ^ c;
  assign carry = (a & b) | (a & c) | (b & c);

endmodule
