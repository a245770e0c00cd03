// Clock gate model for netlist simulation with cells read from the Liberty.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // The latch is open while CLK is low, so the enable is held through the high phase.
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
