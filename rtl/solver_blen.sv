// Bit length of a non-negative vector, built as a balanced tree.
module solver_blen #(
  parameter int WIDTH = 49,
  parameter int LENGTH_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [LENGTH_BITS-1:0] length
);

  localparam int LEVELS = 6;
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] padded;

  assign padded = SPAN'(value);

  // TREE OF (ANY BIT SET, HIGHEST POSITION) PAIRS
  logic [LEVELS:0][SPAN-1:0]             found;
  logic [LEVELS:0][SPAN-1:0][LEVELS-1:0] position;

  assign found[0] = padded;
  assign position[0] = '0;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (SPAN >> level); node++) begin : g_node
      logic high_found;

      assign high_found = found[level-1][2*node+1];
      assign found[level][node] = high_found | found[level-1][2*node];
      assign position[level][node] = high_found
          ? (position[level-1][2*node+1] | (LEVELS'(1) << (level - 1)))
          : position[level-1][2*node];
    end
    for (genvar node = SPAN >> level; node < SPAN; node++) begin : g_unused
      assign found[level][node] = 1'b0;
      assign position[level][node] = '0;
    end
  end

  assign length = found[LEVELS][0] ? LENGTH_BITS'(position[LEVELS][0]) + LENGTH_BITS'(1) : '0;

endmodule
