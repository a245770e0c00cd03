// Unit testbench of the lane tree at one, two and three lanes.
module lane_tree_tb;
  import efov_pkg::*;

  localparam int BEATS = 5000;
  localparam int WIDTHS [9] = '{17, 17, 26, 17, 26, 33, 22, 22, 30};

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_last = 1'b0;
  products_t [2:0]     prod = '0;
  logic [2:0]          prod_valid = '0;
  logic [2:0]          prod_masked = '0;
  logic [2:0]          sum_valid;
  logic [2:0]          sum_last;
  system_t [2:0]       sum;
  int                  errors = 0;
  int                  checked = 0;

  always #5 clk = ~clk;

  // ONE DEVICE PER LANE COUNT
  for (genvar n = 1; n <= 3; n++) begin : g_dut
    lane_tree #(
      .LANES       (n)
    ) dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (in_valid),
      .in_last     (in_last),
      .prod        (prod[n-1:0]),
      .prod_valid  (prod_valid[n-1:0]),
      .prod_masked (prod_masked[n-1:0]),
      .sum_valid   (sum_valid[n-1]),
      .sum_last    (sum_last[n-1]),
      .sum         (sum[n-1])
    );
  end

  // RANDOM PRODUCTS OF THE FIELD WIDTHS
  function automatic longint draw(int width);
    longint value;
    case ($urandom_range(0, 3))
      0: value = (longint'(1) << (width - 1)) - 1;
      1: value = -(longint'(1) << (width - 1));
      default: value = longint'({$urandom(), $urandom()}) >>> (64 - width);
    endcase
    return value;
  endfunction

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

  longint values [3][9];
  longint expected [3][9];
  int     expected_valid [3];
  int     expected_masked [3];
  logic   expected_last;
  logic   pending = 1'b0;
  logic   previous;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      in_valid = ($urandom_range(0, 3) != 0);
      in_last = (beat == BEATS - 1) || ($urandom_range(0, 63) == 0);
      for (int l = 0; l < 3; l++) begin
        for (int k = 0; k < 9; k++) begin
          values[l][k] = draw(WIDTHS[k]);
        end
        prod[l].a11 = 17'(values[l][0]);
        prod[l].a12 = 17'(values[l][1]);
        prod[l].a13 = 26'(values[l][2]);
        prod[l].a22 = 17'(values[l][3]);
        prod[l].a23 = 26'(values[l][4]);
        prod[l].a33 = 33'(values[l][5]);
        prod[l].b1 = 22'(values[l][6]);
        prod[l].b2 = 22'(values[l][7]);
        prod[l].b3 = 30'(values[l][8]);
        prod_valid[l] = 1'($urandom_range(0, 1));
        prod_masked[l] = ~prod_valid[l] & 1'($urandom_range(0, 1));
      end
      for (int n = 0; n < 3; n++) begin
        expected_valid[n] = 0;
        expected_masked[n] = 0;
        for (int k = 0; k < 9; k++) begin
          expected[n][k] = 0;
          for (int l = 0; l <= n; l++) begin
            expected[n][k] += values[l][k];
          end
        end
        for (int l = 0; l <= n; l++) begin
          expected_valid[n] += int'(prod_valid[l]);
          expected_masked[n] += int'(prod_masked[l]);
        end
      end
      expected_last = in_last;
      previous = pending;
      pending = in_valid;

      // One lane adds straight into the accumulators, more lanes take one register.
      #1;
      if (sum_valid[0] !== pending || (pending && field(sum[0], 5) != expected[0][5])) begin
        $error("lanes 1 beat %0d: the sum is not there in the same cycle", beat);
        errors++;
      end
      if (sum_valid[1] !== previous || sum_valid[2] !== previous) begin
        $error("lanes 2 or 3 beat %0d: the sum changed before the clock edge", beat);
        errors++;
      end

      @(posedge clk);
      #1;
      for (int n = 0; n < 3; n++) begin
        if (sum_valid[n] !== pending) begin
          $error("lanes %0d: sum valid %b, expected %b", n + 1, sum_valid[n], pending);
          errors++;
        end
        if (pending) begin
          checked++;
          for (int k = 0; k < 9; k++) begin
            if (field(sum[n], k) != expected[n][k]) begin
              $error("lanes %0d beat %0d: field %0d is %0d, expected %0d", n + 1, beat, k,
                     field(sum[n], k), expected[n][k]);
              errors++;
            end
          end
          if (int'(sum[n].nvalid) != expected_valid[n] || int'(sum[n].nmasked) != expected_masked[n] ||
              sum_last[n] !== expected_last) begin
            $error("lanes %0d beat %0d: counts or last differ", n + 1, beat);
            errors++;
          end
        end
      end
    end
    $display("lane_tree_tb: %0d sums checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
