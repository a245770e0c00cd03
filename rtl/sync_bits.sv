// Two-stage synchronizer for independent bits or a Gray-coded word.
module sync_bits #(
  parameter int WIDTH       = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= {WIDTH{RESET_VALUE}};
      stable <= {WIDTH{RESET_VALUE}};
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
