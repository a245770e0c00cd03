// Nine 48-bit accumulators and the sample counts of one registration pass.
module acc_bank
  import efov_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  input  logic    clear,
  input  logic    sum_valid,
  input  logic    sum_last,
  input  system_t sum,

  output system_t acc,
  output logic    done
);

  // ACCUMULATE
  // The lane tree gives a zero sum in every cycle without a registration beat, so
  // the sums add in every cycle and need no enable. A beat that arrives with the
  // clear starts the new pass.
  system_t base;
  system_t acc_q;
  system_t acc_next;

  assign base = clear ? '0 : acc_q;

  always_comb begin
    acc_next.h11 = base.h11 + sum.h11;
    acc_next.h12 = base.h12 + sum.h12;
    acc_next.h13 = base.h13 + sum.h13;
    acc_next.h22 = base.h22 + sum.h22;
    acc_next.h23 = base.h23 + sum.h23;
    acc_next.h33 = base.h33 + sum.h33;
    acc_next.b1 = base.b1 + sum.b1;
    acc_next.b2 = base.b2 + sum.b2;
    acc_next.b3 = base.b3 + sum.b3;
    acc_next.nvalid = base.nvalid + sum.nvalid;
    acc_next.nmasked = base.nmasked + sum.nmasked;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
    end else begin
      acc_q <= acc_next;
    end
  end

  // PASS END
  logic done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= sum_valid & sum_last;
    end
  end

  assign acc = acc_q;
  assign done = done_q;

  // CHECKS
  a_sum_zero_between_beats: assert property (@(posedge clk) disable iff (!rst_n)
    !sum_valid |-> (sum == '0));

endmodule
