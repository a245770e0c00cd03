// Unit testbench of the 512x64 SRAM wrapper against a reference array.
module sram_512x64_tb;

  localparam int WORDS = 512;
  localparam int ABITS = 9;

  logic             clk = 1'b0;
  logic             test_mode = 1'b0;
  logic             en = 1'b0;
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
    .test_mode (test_mode),
    .en        (en),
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

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < WORDS; i++) begin
      written[i] = 1'b0;
    end
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      en        = $urandom_range(3) != 0;
      we        = $urandom_range(1) == 0;
      addr      = ABITS'($urandom_range(cycle < 3000 ? 31 : WORDS - 1));
      wdata     = {$urandom, $urandom};
      test_mode = $urandom_range(15) == 0;
    end
    @(negedge clk);
    en = 1'b0;
    repeat (4) @(negedge clk);
    if (errors == 0 && reads > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
