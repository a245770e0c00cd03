// The eight frame banks and their split between the capture and the lane fetch.
module frame_banks (
  input  logic             clk,
  input  logic             read_clk,              // clock of the R1 stages
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             cap_active,
  input  logic             cap_set,
  input  logic [3:0]       pb_en,
  input  logic [3:0]       pb_en_next,
  input  logic [3:0]       pb_we,
  input  logic [3:0][8:0]  pb_addr,
  input  logic [3:0][63:0] pb_wdata,
  output logic [3:0][63:0] pb_rdata,
  input  logic [7:0]       lf_en,
  input  logic [7:0]       lf_en_next,
  input  logic [7:0][8:0]  lf_addr,
  output logic [7:0][63:0] lf_rdata
);

  // BANK SELECT
  // The set under capture belongs to the pyramid builder, every other bank to
  // the lane fetch. Bank b is set b/4, kind b%4 (full_even, full_odd, pyr_even,
  // pyr_odd).

  logic [7:0]       owned;
  logic [7:0]       bank_en;
  logic [7:0]       bank_en_next;
  logic [7:0]       bank_we;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      owned[b]      = cap_active & (cap_set == b[2]);
      bank_en[b]    = owned[b] ? pb_en[b%4] : lf_en[b];
      bank_we[b]    = owned[b] & pb_we[b%4];
      bank_addr[b]  = owned[b] ? pb_addr[b%4] : lf_addr[b];
      bank_wdata[b] = pb_wdata[b%4];
    end
  end

  // Ownership is left out of the next cycle's select, which keeps it shallow
  // and at worst opens a tap gate that is not needed.
  assign bank_en_next = {pb_en_next, pb_en_next} | lf_en_next;

  // SET A

  sram_512x64 u_full_a_even (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[0]),
    .en_next   (bank_en_next[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  sram_512x64 u_full_a_odd (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[1]),
    .en_next   (bank_en_next[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  sram_256x64 u_pyr_a_even (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[2]),
    .en_next   (bank_en_next[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2][7:0]),
    .wdata     (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  sram_256x64 u_pyr_a_odd (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[3]),
    .en_next   (bank_en_next[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3][7:0]),
    .wdata     (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  // SET B

  sram_512x64 u_full_b_even (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[4]),
    .en_next   (bank_en_next[4]),
    .we        (bank_we[4]),
    .addr      (bank_addr[4]),
    .wdata     (bank_wdata[4]),
    .rdata     (bank_rdata[4])
  );

  sram_512x64 u_full_b_odd (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[5]),
    .en_next   (bank_en_next[5]),
    .we        (bank_we[5]),
    .addr      (bank_addr[5]),
    .wdata     (bank_wdata[5]),
    .rdata     (bank_rdata[5])
  );

  sram_256x64 u_pyr_b_even (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[6]),
    .en_next   (bank_en_next[6]),
    .we        (bank_we[6]),
    .addr      (bank_addr[6][7:0]),
    .wdata     (bank_wdata[6]),
    .rdata     (bank_rdata[6])
  );

  sram_256x64 u_pyr_b_odd (
    .clk       (clk),
    .read_clk  (read_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[7]),
    .en_next   (bank_en_next[7]),
    .we        (bank_we[7]),
    .addr      (bank_addr[7][7:0]),
    .wdata     (bank_wdata[7]),
    .rdata     (bank_rdata[7])
  );

  // READ DATA
  // Read data leaves the R1 registers unchanged. The capture side sees its own
  // set, which stays fixed while a capture is open.

  assign lf_rdata = bank_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pb_rdata[k] = cap_set ? bank_rdata[4+k] : bank_rdata[k];
    end
  end

  // CHECKS

  a_fetch_off_capture: assert property (@(posedge clk) disable iff (!rst_n)
    !cap_active || ((cap_set ? lf_en[7:4] : lf_en[3:0]) == 4'd0));
  a_capture_owns: assert property (@(posedge clk) disable iff (!rst_n)
    (pb_en == 4'd0) || cap_active);

endmodule
