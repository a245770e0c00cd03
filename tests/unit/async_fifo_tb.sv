// Unit testbench of the dual-clock FIFO under traffic and resets of either side.
module async_fifo_tb;

  localparam int WIDTH  = 32;
  localparam int PHASES = 60;
  localparam int SWEEP_STEPS = 16;

  // CLOCKS AND RESETS

  realtime wr_half = 6.25ns;
  realtime rd_half = 4.3475ns;
  realtime reset_min = 200ns;

  logic wr_clk       = 1'b0;
  logic rd_clk       = 1'b0;
  logic wr_rst_raw_n = 1'b0;
  logic rd_rst_raw_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_n_in  (wr_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_n_in  (rd_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  // DEVICE UNDER TEST

  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data  = '0;
  logic             wr_peer_in_reset;
  logic [3:0]       wr_free;
  logic             rd_valid;
  logic             rd_ready;
  logic             rd_willing = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_peer_in_reset;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(3)) dut (
    .wr_clk           (wr_clk),
    .wr_data_clk      (wr_clk),
    .wr_rst_n         (wr_rst_n),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .wr_peer_in_reset (wr_peer_in_reset),
    .wr_free          (wr_free),
    .rd_clk           (rd_clk),
    .rd_rst_n         (rd_rst_n),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_data          (rd_data),
    .rd_peer_in_reset (rd_peer_in_reset)
  );

  int errors = 0;

  // WRITER
  // Every beat carries an epoch and a sequence number. A new epoch starts
  // whenever the writer sees its own reset or the reader's.

  bit traffic     = 1'b0;
  int wr_percent  = 70;
  int wr_epoch    = 0;
  int wr_seq      = 0;
  int wr_accepted = 0;
  bit wr_boundary = 1'b1;
  int wr_reset_cycles = 0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      wr_seq = wr_seq + 1;
      wr_accepted = wr_accepted + 1;
    end

    if (!wr_rst_n || wr_peer_in_reset) begin
      if (!wr_boundary) begin
        wr_epoch = wr_epoch + 1;
        wr_seq = 0;
      end
      wr_boundary = 1'b1;
    end else begin
      wr_boundary = 1'b0;
    end

    if (!wr_rst_n) begin
      wr_reset_cycles = wr_reset_cycles + 1;
    end else begin
      wr_reset_cycles = 0;
    end
    if (wr_reset_cycles > 3 && wr_ready) begin
      $error("wr_ready high %0d cycles into the write reset", wr_reset_cycles);
      errors++;
    end

    if (wr_boundary) begin
      wr_valid <= 1'b0;
    end else if (!wr_valid || wr_ready) begin
      wr_valid <= traffic && ($urandom_range(99) < wr_percent);
      wr_data  <= {8'(wr_epoch), 24'(wr_seq)};
    end
  end

  // READER

  int rd_percent    = 70;
  int rd_epoch      = -1;
  int rd_seq        = -1;
  int rd_received   = 0;
  bit rd_flushed    = 1'b0;
  int rd_flush_epoch = -1;
  int rd_reset_cycles = 0;

  always @(posedge rd_clk) begin
    int epoch;
    int seq;

    if (!rd_rst_n || rd_peer_in_reset) begin
      if (!rd_flushed) begin
        rd_flush_epoch = rd_epoch;
      end
      rd_flushed = 1'b1;
    end

    if (!rd_rst_n) begin
      rd_reset_cycles = rd_reset_cycles + 1;
    end else begin
      rd_reset_cycles = 0;
    end
    if (rd_reset_cycles > 3 && rd_valid) begin
      $error("rd_valid high %0d cycles into the read reset", rd_reset_cycles);
      errors++;
    end
    if (rd_peer_in_reset && rd_valid) begin
      $error("rd_valid high while the writer is seen in reset");
      errors++;
    end

    if (rd_valid && rd_ready) begin
      epoch = int'(rd_data[31:24]);
      seq   = int'(rd_data[23:0]);
      rd_received = rd_received + 1;
      if (rd_flushed) begin
        if (epoch <= rd_flush_epoch || seq != 0) begin
          $error("beat %0d.%0d after a flush of epoch %0d", epoch, seq, rd_flush_epoch);
          errors++;
        end
        rd_flushed = 1'b0;
      end else if (rd_epoch < 0) begin
        if (seq != 0) begin
          $error("first beat %0d.%0d", epoch, seq);
          errors++;
        end
      end else if (epoch != rd_epoch || seq != rd_seq + 1) begin
        $error("beat %0d.%0d follows %0d.%0d", epoch, seq, rd_epoch, rd_seq);
        errors++;
      end
      rd_epoch = epoch;
      rd_seq   = seq;
    end

    rd_willing <= $urandom_range(99) < rd_percent;
  end

  // FREE COUNT
  // The write side's free count may lag the reads but never runs ahead of them,
  // it is zero exactly when the writer is not ready, and it comes back to the
  // whole depth once the FIFO is drained. It is sampled between write edges, when
  // the write side's counts have settled.
  always @(negedge wr_clk) begin
    int held;
    if (wr_rst_n && !wr_peer_in_reset && !wr_boundary && rd_epoch == wr_epoch) begin
      held = wr_seq - (rd_seq + 1);
      if (int'(wr_free) > 8 - held) begin
        $error("wr_free %0d with %0d beats in the FIFO", wr_free, held);
        errors++;
      end
    end
    if ((wr_free != 0) !== wr_ready) begin
      $error("wr_free %0d while wr_ready is %b", wr_free, wr_ready);
      errors++;
    end
  end

  // POINTER HOLD
  // A side that sees its own reset while its peer runs must keep its pointer for
  // HOLD cycles, so that the peer has stopped reading before the pointer returns
  // to zero. In simulation the alive flag always crosses first, so a pointer
  // cleared at once shows at the ports only with a crossing skew beyond the
  // constraint. The hold is therefore checked on the pointers themselves.
  int wr_holds;
  int rd_holds;
  int hold_errors;
  int wr_hold_errors;
  int rd_hold_errors;

  pointer_hold_check u_wr_hold (
    .clk        (wr_clk),
    .alive      (dut.wr_alive),
    .peer_alive (dut.wr_peer_alive),
    .gray       (dut.wr_gray),
    .holds      (wr_holds),
    .errors     (wr_hold_errors)
  );

  pointer_hold_check u_rd_hold (
    .clk        (rd_clk),
    .alive      (dut.rd_alive),
    .peer_alive (dut.rd_peer_alive),
    .gray       (dut.rd_gray),
    .holds      (rd_holds),
    .errors     (rd_hold_errors)
  );

  assign hold_errors = wr_hold_errors + rd_hold_errors;

  // A reader in reset takes nothing
  assign rd_ready = rd_willing & rd_rst_n;

  // SEQUENCE

  task automatic check_drained(input string where);
    traffic = 1'b0;
    rd_percent = 100;
    repeat (60) @(posedge rd_clk);
    if (wr_seq > 0 && (rd_epoch != wr_epoch || rd_seq != wr_seq - 1)) begin
      $error("%s: last beat read %0d.%0d, last written %0d.%0d", where, rd_epoch, rd_seq, wr_epoch, wr_seq - 1);
      errors++;
    end
    if (wr_rst_n && !wr_peer_in_reset && wr_free != 4'd8) begin
      $error("%s: %0d entries free after the drain", where, wr_free);
      errors++;
    end
  endtask

  task automatic pulse_resets(input int kind);
    realtime length;
    realtime offset;
    length = reset_min + 1ps * $urandom_range(200000);
    offset = 1ps * $urandom_range(int'(length / 1ps));
    #(1ps * $urandom_range(20000));
    case (kind)
      1: begin
        wr_rst_raw_n = 1'b0;
        #(length);
        wr_rst_raw_n = 1'b1;
      end
      2: begin
        rd_rst_raw_n = 1'b0;
        #(length);
        rd_rst_raw_n = 1'b1;
      end
      default: begin
        wr_rst_raw_n = 1'b0;
        #(offset);
        rd_rst_raw_n = 1'b0;
        #(length);
        wr_rst_raw_n = 1'b1;
        #(offset);
        rd_rst_raw_n = 1'b1;
      end
    endcase
  endtask

  // A write reset while the reader drains a full FIFO, at one point of a sweep
  // across the write period. The reader takes every beat it is offered, so a
  // read past the cleared write pointer would show as a replayed or skipped beat.
  task automatic write_reset_while_reading(input int step, input int steps);
    traffic = 1'b1;
    wr_percent = 100;
    rd_percent = 0;
    repeat (40) @(posedge rd_clk);
    rd_percent = 100;
    repeat (2) @(posedge rd_clk);
    @(posedge wr_clk);
    #(2.0 * wr_half * step / steps);
    wr_rst_raw_n = 1'b0;
    #(reset_min);
    wr_rst_raw_n = 1'b1;
    repeat (80) @(posedge rd_clk);
  endtask

  initial begin
    int seed;
    int kind;
    int wr_resets;
    int rd_resets;
    int both_resets;
    int sweep_rounds;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("slow_reader")) begin
      rd_half = 5ns;
      wr_half = 4.3475ns;
    end
    if ($test$plusargs("shift")) begin
      rd_half = 20ns;
      wr_half = 20ns;
      reset_min = 640ns;
    end

    wr_resets = 0;
    rd_resets = 0;
    both_resets = 0;
    sweep_rounds = 0;

    #(reset_min);
    #(1ps * $urandom_range(20000));
    wr_rst_raw_n = 1'b1;
    #(1ps * $urandom_range(20000));
    rd_rst_raw_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      wr_percent = ($urandom_range(3) == 0) ? 100 : 20 + $urandom_range(80);
      rd_percent = ($urandom_range(3) == 0) ? 100 : 5 + $urandom_range(95);
      traffic = 1'b1;
      repeat (20 + $urandom_range(300)) @(posedge rd_clk);
      kind = $urandom_range(4);
      case (kind)
        0: check_drained($sformatf("phase %0d", phase));
        1: wr_resets++;
        2: rd_resets++;
        default: both_resets++;
      endcase
      if (kind != 0) begin
        pulse_resets(kind);
      end
    end

    // Write resets swept across the write period, with the read clock at each end
    // of the range the FIFO supports and near the design's own ratios.
    begin
      realtime wr_saved;
      realtime rd_saved;
      realtime read_halves [4];
      wr_saved = wr_half;
      rd_saved = rd_half;
      read_halves = '{wr_saved / 2.0, wr_saved * 0.8, wr_saved * 1.15, wr_saved * 2.0};
      foreach (read_halves[ratio]) begin
        rd_half = read_halves[ratio];
        for (int step = 0; step < SWEEP_STEPS; step++) begin
          write_reset_while_reading(step, SWEEP_STEPS);
          wr_resets++;
          sweep_rounds++;
        end
        check_drained($sformatf("write reset sweep, read half period %0.3f ns", rd_half / 1ns));
      end
      rd_half = rd_saved;
      wr_half = wr_saved;
    end

    traffic = 1'b1;
    rd_percent = 100;
    repeat (200) @(posedge rd_clk);
    check_drained("end");

    $display("FIGURE fifo_beats %0d", rd_received);
    $display("resets: write %0d, read %0d, both %0d, sweep rounds %0d", wr_resets, rd_resets,
             both_resets, sweep_rounds);
    $display("pointer holds: %0d on the write side, %0d on the read side", wr_holds, rd_holds);
    if (wr_holds < 20 || rd_holds < 5) begin
      $error("too few resets with a pointer to hold");
      errors++;
    end
    if (errors == 0 && hold_errors == 0 && rd_received > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, %0d pointer hold errors, %0d beats read", errors, hold_errors, rd_received);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// Pointer hold of one side. Sampled between edges, so each check sees the
// values that the next edge acts on.
module pointer_hold_check #(
  parameter int HOLD    = 8,
  parameter int POINTER = 4
) (
  input  logic               clk,
  input  logic               alive,
  input  logic               peer_alive,
  input  logic [POINTER-1:0] gray,
  output int                 holds,       // resets seen with a non-zero pointer to keep
  output int                 errors
);

  int                 down_edges = 0;
  bit                 hold_due   = 1'b0;
  logic [POINTER-1:0] kept;

  initial begin
    holds  = 0;
    errors = 0;
  end

  always @(negedge clk) begin
    if (hold_due && gray !== kept) begin
      $error("%m: pointer moved from %b to %b on edge %0d of its own reset", kept, gray,
             down_edges);
      errors++;
    end

    down_edges = alive ? 0 : down_edges + 1;
    hold_due   = !alive && peer_alive && down_edges <= HOLD;
    kept       = gray;
    if (hold_due && down_edges == 1 && gray != '0) begin
      holds++;
    end
  end

endmodule
