// Unit testbench of the accumulator bank.
module acc_bank_tb;
  import efov_pkg::*;

  localparam int BEATS = 20000;

  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  logic    clear = 1'b0;
  logic    sum_valid = 1'b0;
  logic    sum_last = 1'b0;
  system_t sum = '0;
  system_t acc;
  logic    done;
  int      errors = 0;
  int      passes = 0;

  acc_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .sum_valid (sum_valid),
    .sum_last  (sum_last),
    .sum       (sum),
    .acc       (acc),
    .done      (done)
  );

  always #5 clk = ~clk;

  function automatic longint field(system_t s, int index);
    case (index)
      0: return longint'(s.h11);
      1: return longint'(s.h12);
      2: return longint'(s.h13);
      3: return longint'(s.h22);
      4: return longint'(s.h23);
      5: return longint'(s.h33);
      6: return longint'(s.b1);
      7: return longint'(s.b2);
      default: return longint'(s.b3);
    endcase
  endfunction

  // Values up to 35 bits, as from three lanes, and a full-scale run that
  // drives the sums near the 48-bit limit.
  function automatic longint draw(bit full_scale, int index);
    if (full_scale) begin
      return (index % 2 == 0) ? (longint'(1) << 34) - 1 : -(longint'(1) << 34);
    end
    return longint'({$urandom(), $urandom()}) >>> 29;
  endfunction

  longint model [9];
  int     model_valid = 0;
  int     model_masked = 0;
  logic   expect_done = 1'b0;
  longint values [9];

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      bit full_scale;
      full_scale = (beat >= BEATS - 8000);
      @(negedge clk);
      clear = (beat == 0) || (beat == BEATS - 8000) || (!full_scale && $urandom_range(0, 499) == 0);
      sum_valid = ($urandom_range(0, 4) != 0) || full_scale;
      sum_last = (beat == BEATS - 1) || (!full_scale && $urandom_range(0, 299) == 0);
      // The lane tree gives zero sums between beats, and the bank adds in every cycle.
      for (int k = 0; k < 9; k++) begin
        values[k] = sum_valid ? draw(full_scale, k) : 0;
      end
      sum.h11 = 48'(values[0]);
      sum.h12 = 48'(values[1]);
      sum.h13 = 48'(values[2]);
      sum.h22 = 48'(values[3]);
      sum.h23 = 48'(values[4]);
      sum.h33 = 48'(values[5]);
      sum.b1 = 48'(values[6]);
      sum.b2 = 48'(values[7]);
      sum.b3 = 48'(values[8]);
      sum.nvalid = sum_valid ? 14'($urandom_range(0, 3)) : 14'd0;
      sum.nmasked = sum_valid ? 14'($urandom_range(0, 3)) : 14'd0;
      if (clear) begin
        for (int k = 0; k < 9; k++) begin
          model[k] = 0;
        end
        model_valid = 0;
        model_masked = 0;
      end
      if (sum_valid) begin
        for (int k = 0; k < 9; k++) begin
          model[k] += values[k];
        end
        model_valid = (model_valid + int'(sum.nvalid)) % 16384;
        model_masked = (model_masked + int'(sum.nmasked)) % 16384;
      end
      expect_done = sum_valid & sum_last;
      @(posedge clk);
      #1;
      for (int k = 0; k < 9; k++) begin
        if (field(acc, k) != model[k]) begin
          $error("beat %0d: accumulator %0d is %0d, expected %0d", beat, k, field(acc, k), model[k]);
          errors++;
        end
      end
      if (int'(acc.nvalid) != model_valid || int'(acc.nmasked) != model_masked) begin
        $error("beat %0d: counts differ", beat);
        errors++;
      end
      if (done !== expect_done) begin
        $error("beat %0d: done is %b, expected %b", beat, done, expect_done);
        errors++;
      end
      passes += int'(done);
    end
    $display("acc_bank_tb: %0d beats, %0d pass ends, final sums %0d and %0d, %0d errors", BEATS, passes, model[0], model[1], errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
