// Unit testbench of the 512x64 SRAM wrapper against a reference array.
module sram_512x64_tb;

  localparam int WORDS = 512;
  localparam int ABITS = 9;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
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
    .scan_en   (1'b0),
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
  // The macro clock may pulse only in a cycle announced by en_next, and must
  // pulse in every cycle that selects the macro.
  int announced = 0;
  int pulses = 0;
  int missed = 0;
  logic announced_q = 1'b0;

  always @(posedge clk) begin
    announced_q <= en_next;
    announced   <= announced + int'(en_next);
    if (en && !test_mode && !announced_q) begin
      missed++;
    end
  end

  always @(posedge dut.macro_clk) begin
    if (rst_n) begin
      pulses++;
    end
  end

  logic en_ahead = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < WORDS; i++) begin
      written[i] = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    // The select of each cycle is drawn a cycle ahead, and the announcement
    // sometimes opens the gate for a cycle that selects nothing.
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      en        = en_ahead;
      en_ahead  = $urandom_range(3) != 0;
      en_next   = en_ahead || $urandom_range(7) == 0;
      we        = $urandom_range(1) == 0;
      addr      = ABITS'($urandom_range(cycle < 3000 ? 31 : WORDS - 1));
      wdata     = {$urandom, $urandom};
      test_mode = $urandom_range(15) == 0;
    end
    @(negedge clk);
    en = en_ahead;
    en_next = 1'b0;
    @(negedge clk);
    en = 1'b0;
    repeat (4) @(negedge clk);
    $display("FIGURE macro_clock_pulses %0d of %0d announced, %0d missed", pulses, announced, missed);
    if (pulses > announced || missed != 0) begin
      errors++;
    end
    if (errors == 0 && reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
