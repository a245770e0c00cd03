// Unit testbench of the clock gate wrapper around the kit's gating cell.
module clock_gate_tb;

  logic clk     = 1'b0;
  logic enable  = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   pulses  = 0;
  int   expected = 0;
  int   errors  = 0;

  always #4.3475ns clk = ~clk;

  clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    pulses++;
  end

  // An enable set before an edge lets exactly that edge through
  always @(posedge clk) begin
    expected <= expected + int'(enable | scan_en);
  end

  // The gated clock never rises except with the clock
  always @(posedge gclk) begin
    if (!clk) begin
      $error("gated clock rose without the clock");
      errors++;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      enable  = $urandom_range(1) == 1;
      scan_en = $urandom_range(7) == 0;
      #(1ps * $urandom_range(3000));
    end
    @(negedge clk);
    enable  = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(negedge clk);
    if (pulses != expected) begin
      $error("%0d gated edges, expected %0d", pulses, expected);
      errors++;
    end
    if (errors == 0 && pulses > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
