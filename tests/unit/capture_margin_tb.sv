// Distance of every window's capture decision from the nearest change of its set's need.
module capture_margin_tb;

  efov_tb bench ();

  // DECISIONS AND SET EDGES
  // A decision flips only if a set_needed edge moves across it, so the margin of
  // a decision is the distance in core cycles to the nearest edge on either side.
  longint cycle = 0;
  longint last_edge = -1;
  logic   last_rise = 1'b0;
  logic   needed_q = 1'b0;
  longint open_decisions[$];
  longint smallest = -1;
  int     decisions = 0;
  int     drops = 0;

  function automatic void settle(longint decision, longint ahead, logic ahead_rise, longint behind, logic behind_rise);
    longint margin;

    margin = (ahead < 0) ? behind : ((behind < 0) ? ahead : ((ahead < behind) ? ahead : behind));
    if (margin >= 0 && (smallest < 0 || margin < smallest)) begin
      smallest = margin;
    end
    $display("MARGIN decision at core cycle %0d: %0d cycles after the last edge (%s), %0d before the next (%s)",
             decision, ahead, ahead_rise ? "rise" : "fall", behind, behind_rise ? "rise" : "fall");
  endfunction

  always @(posedge bench.dut.core_clk) begin
    cycle <= cycle + 1;
    needed_q <= bench.dut.u_seq_ctrl.set_needed;

    if (bench.dut.u_seq_ctrl.set_needed !== needed_q) begin
      foreach (open_decisions[index]) begin
        settle(open_decisions[index], (last_edge < 0) ? -1 : open_decisions[index] - last_edge, last_rise,
               cycle - open_decisions[index], bench.dut.u_seq_ctrl.set_needed);
      end
      open_decisions.delete();
      last_edge = cycle;
      last_rise = bench.dut.u_seq_ctrl.set_needed;
    end

    if (bench.dut.u_pyr_build.frame_start === 1'b1) begin
      decisions++;
      if (bench.dut.u_pyr_build.cap_drop === 1'b1) begin
        drops++;
      end
      open_decisions.push_back(cycle);
    end
  end

  final begin
    foreach (open_decisions[index]) begin
      settle(open_decisions[index], (last_edge < 0) ? -1 : open_decisions[index] - last_edge, last_rise, -1, 1'b0);
    end
    $display("MARGIN SUMMARY decisions %0d, dropped %0d, smallest margin %0d core cycles",
             decisions, drops, smallest);
  end

endmodule
