// Single-port 512x64 SRAM macro with its own clock gate and its read data registered at the macro (R1).
module sram_512x64 (
  input  logic        clk,
  input  logic        read_clk,     // clock of the R1 stage
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        en_next,      // en may be set in the next cycle
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        select;
  logic        read_issued;
  logic [63:0] macro_dout;
  logic [63:0] read_data;

  // Scan holds the macro deselected
  assign select = en & ~test_mode;

  // CLOCK TAP GATE
  // The macro sees an edge only when it is selected. The gate and tap_enable
  // both hang on the early SRAM tap, so the enable is loaded a cycle ahead from
  // en_next and the gate's setup keeps a whole cycle. The tap costs
  // tap_enable about 1 ns of its own setup, so en_next must stay shallow.
  logic tap_enable;
  logic macro_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_enable <= 1'b0;
    end else begin
      tap_enable <= en_next;
    end
  end

  clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (tap_enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (select),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // R1 STAGE
  always_ff @(posedge read_clk) begin
    read_issued <= select & ~we;
  end

  always_ff @(posedge read_clk) begin
    if (read_issued) begin
      read_data <= macro_dout;
    end
  end

  assign rdata = read_data;

  // CHECKS
  a_tap_open: assert property (@(posedge clk) disable iff (!rst_n)
    !select || tap_enable);

endmodule
