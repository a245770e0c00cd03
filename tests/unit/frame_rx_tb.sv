// Unit testbench of the frame input: full pixel rate against pauses of the core side.
module frame_rx_tb;

  localparam int PAUSE_EVERY = 40;       // beats between two pauses of the reader
  localparam int PAUSE_LIMIT = 6;        // core cycles the FIFO must ride out
  localparam int RUN_BEATS   = 6000;     // beats per pause length

  // CLOCKS AND RESETS
  // The clocks start at phases drawn from the seed, and their ratio walks every
  // pause across every phase of the pixel clock.

  logic pix_clk      = 1'b0;
  logic core_clk     = 1'b0;
  logic pix_rst_raw  = 1'b0;
  logic core_rst_raw = 1'b0;
  logic pix_rst_n;
  logic core_rst_n;
  logic ready_rst_n;

  initial begin
    int seed;
    realtime pix_phase;
    realtime core_phase;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    pix_phase  = 1ps * $urandom_range(12499);
    core_phase = 1ps * $urandom_range(8694);
    fork
      begin
        #(pix_phase);
        forever #6.25ns pix_clk = ~pix_clk;
      end
      begin
        #(core_phase);
        forever #4.3475ns core_clk = ~core_clk;
      end
    join_none
  end

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (pix_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ready_reset (
    .clk       (pix_clk),
    .rst_n_in  (core_rst_raw & pix_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (ready_rst_n)
  );

  // DUT
  logic        s_tvalid = 1'b0;
  logic        s_tready;
  logic [63:0] s_tdata  = '0;
  logic [1:0]  s_tuser  = '0;
  logic        fr_valid;
  logic        fr_ready;
  logic [63:0] fr_data;
  logic [1:0]  fr_user;
  logic        fr_last;
  logic        pix_in_reset;
  logic        gate_enable;
  logic        pix_gated_clk;

  clock_gate u_gate (
    .clk     (pix_clk),
    .enable  (gate_enable),
    .scan_en (1'b0),
    .gclk    (pix_gated_clk)
  );

  frame_rx dut (
    .pix_clk        (pix_clk),
    .pix_gated_clk  (pix_gated_clk),
    .pix_rst_n      (pix_rst_n),
    .ready_rst_n    (ready_rst_n),
    .s_frame_tdata  (s_tdata),
    .s_frame_tuser  (s_tuser),
    .s_frame_tlast  (1'b0),
    .s_frame_tvalid (s_tvalid),
    .s_frame_tready (s_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_data        (fr_data),
    .fr_user        (fr_user),
    .fr_last        (fr_last),
    .pix_in_reset   (pix_in_reset),
    .gate_enable    (gate_enable)
  );

  int errors = 0;

  // SOURCE
  // A beat on every pixel edge once the stream is on. The first beat carries a
  // start mark, so the input stops discarding, and each beat its own number.

  bit streaming = 1'b0;
  int sent      = 0;
  int stalls    = 0;

  always @(posedge pix_clk) begin
    if (s_tvalid && s_tready) begin
      sent++;
    end else if (s_tvalid && sent > 0) begin
      stalls++;
    end
    s_tvalid <= streaming;
    s_tdata  <= 64'(sent);
    s_tuser  <= (sent == 0) ? 2'b01 : 2'b00;
  end

  // SINK
  // Ready every cycle but for a pause of pause_length cycles after every
  // PAUSE_EVERY beats, as the pyramid builder pauses at a frame start.

  int pause_length = 0;
  int pausing      = 0;
  int received     = 0;

  always @(posedge core_clk) begin
    if (fr_valid && fr_ready) begin
      if (fr_data !== 64'(received)) begin
        $error("beat %0d carries %0d", received, fr_data);
        errors++;
      end
      received++;
      if (received % PAUSE_EVERY == 0) begin
        pausing = pause_length;
      end
    end else if (pausing > 0) begin
      pausing--;
    end
  end

  assign fr_ready = (pausing == 0);

  // SEQUENCE

  initial begin
    #300ns;
    pix_rst_raw  = 1'b1;
    core_rst_raw = 1'b1;
    repeat (20) @(posedge pix_clk);
    streaming = 1'b1;

    for (int length = 0; length <= PAUSE_LIMIT; length++) begin
      pause_length = length;
      while (sent < (length + 1) * RUN_BEATS) begin
        @(posedge pix_clk);
      end
      $display("pauses of %0d core cycles: %0d beats in, %0d out, %0d stalled edges",
               length, sent, received, stalls);
    end

    streaming = 1'b0;
    repeat (40) @(posedge core_clk);
    if (received != sent) begin
      $error("%0d beats sent, %0d received", sent, received);
      errors++;
    end
    if (stalls != 0) begin
      $error("the frame stream stalled on %0d pixel edges", stalls);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
