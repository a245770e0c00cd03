// Unit testbench of the 512x64 SRAM wrapper against a reference array.
module sram_512x64_tb;

  localparam int WORDS = 512;
  localparam int ABITS = 9;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic             en = 1'b0;
  logic             en_next = 1'b0;
  logic             we = 1'b0;
  logic [ABITS-1:0] addr = '0;
  logic [63:0]      wdata = '0;
  logic [63:0]      rdata;

  logic [63:0] reference [WORDS];
  bit          written   [WORDS];
  int          errors = 0;
  int          reads = 0;

  always #4.3475ns clk = ~clk;

  sram_512x64 dut (
    .clk       (clk),
    .read_clk  (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (en),
    .en_next   (en_next),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  // READ CHECK
  // A read issued at edge k is checked after edge k+1.

  logic             issued_0 = 1'b0;
  logic             issued_1 = 1'b0;
  logic [63:0]      expect_0;
  logic [63:0]      expect_1;

  always @(posedge clk) begin
    if (issued_1 && rdata !== expect_1) begin
      $error("read data %h, expected %h", rdata, expect_1);
      errors++;
    end
    issued_1 <= issued_0;
    expect_1 <= expect_0;
    issued_0 <= en && !we && !test_mode && written[addr];
    expect_0 <= reference[addr];
    if (en && we && !test_mode) begin
      reference[addr] <= wdata;
      written[addr]   <= 1'b1;
    end
    reads <= reads + int'(issued_1);
  end

  // TAP GATE
  // tap_enable follows en_next of the cycle before, and is low in every cycle
  // that no en_next announced and while the wrapper is in reset, so an idle
  // macro sees no clock edge. The macro clock must rise on exactly the edges
  // that tap_enable or scan_en opens.
  logic    announced_q = 1'b0;   // en_next at the last edge out of reset
  logic    expect_pulse = 1'b0;
  realtime edge_time = 0;
  realtime pulse_time = -1.0;
  int      pulses = 0;
  int      open_edges = 0;
  int      idle_edges = 0;
  int      reset_edges = 0;
  int      scan_edges = 0;

  // Checked before the edge's own updates, on the values that gate this edge
  always @(posedge clk) begin
    edge_time    = $realtime;
    expect_pulse = (rst_n && announced_q) || scan_en;
    if (dut.tap_enable !== announced_q) begin
      $error("tap_enable %b, expected %b from en_next of the cycle before (reset %b)",
             dut.tap_enable, announced_q, !rst_n);
      errors++;
    end
    if (en && !test_mode && !announced_q) begin
      $error("macro selected in a cycle that en_next did not announce");
      errors++;
    end
    if (scan_en) begin
      scan_edges++;
    end else if (!rst_n) begin
      reset_edges++;
    end else if (expect_pulse) begin
      open_edges++;
    end else begin
      idle_edges++;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced_q <= 1'b0;
    end else begin
      announced_q <= en_next;
    end
  end

  always @(posedge dut.macro_clk) begin
    pulse_time = $realtime;
    pulses++;
  end

  always @(negedge clk) begin
    if ((pulse_time == edge_time) != expect_pulse) begin
      $error("macro clock %s on the edge at %0t", expect_pulse ? "missing" : "pulsed", edge_time);
      errors++;
    end
  end

  // STIMULUS
  // The select of each cycle is drawn a cycle ahead, and the announcement
  // sometimes opens the gate for a cycle that selects nothing. A reset in mid-run
  // comes with announcements but no select, because the gate is then shut.
  localparam int CYCLES      = 6000;
  localparam int RESET_FIRST = 4000;
  localparam int RESET_LAST  = 4007;

  logic en_ahead = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      written[i] = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      rst_n     = !(cycle >= RESET_FIRST && cycle <= RESET_LAST);
      en        = en_ahead;
      en_ahead  = $urandom_range(3) != 0 && !(cycle >= RESET_FIRST - 1 && cycle <= RESET_LAST + 1);
      en_next   = en_ahead || $urandom_range(7) == 0;
      we        = $urandom_range(1) == 0;
      addr      = ABITS'($urandom_range(cycle < 3000 ? 31 : WORDS - 1));
      wdata     = {$urandom, $urandom};
      test_mode = $urandom_range(15) == 0;
      scan_en   = test_mode && $urandom_range(1) == 0;
    end
    @(negedge clk);
    en = en_ahead;
    en_next = 1'b0;
    @(negedge clk);
    en = 1'b0;
    repeat (4) @(negedge clk);
    $display("FIGURE macro_clock_pulses %0d", pulses);
    $display("tap checks: %0d open edges, %0d idle, %0d in reset, %0d with scan_en", open_edges,
             idle_edges, reset_edges, scan_edges);
    if (idle_edges < 500 || reset_edges < 5 || scan_edges < 100) begin
      $error("too few edges exercised the tap checks");
      errors++;
    end
    if (errors == 0 && reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%m: %0d errors, %0d reads", errors, reads);
    end
    $finish;
  end

endmodule
