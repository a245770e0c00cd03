// Single-port 512x64 SRAM macro with its read data registered at the macro (R1).
module sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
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
  always_ff @(posedge clk) begin
    read_issued <= select & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_dout;
    end
  end

  assign rdata = read_data;

endmodule
