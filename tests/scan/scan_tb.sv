`timescale 1ns/1ps

// Shift bench that pushes a pattern through every scan chain of a netlist.
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;              // 25 MHz shift clock

  // SETTINGS
  int unsigned seed = 1;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  // PORTS
  logic        shift_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_frame_tready;
  logic        s_tile_tready;
  logic [63:0] m_tile_tdata;
  logic        m_tile_tuser;
  logic        m_tile_tlast;
  logic        m_tile_tvalid;
  logic [31:0] m_result_tdata;
  logic        m_result_tlast;
  logic        m_result_tvalid;

  // All three clock ports take the tester's one shift clock.
  efov dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .pix_clk(shift_clk),
    .pix_rst_n(1'b1),
    .fab_clk(shift_clk),
    .fab_rst_n(1'b1),
    .s_frame_tdata(64'd0),
    .s_frame_tuser(2'd0),
    .s_frame_tlast(1'b0),
    .s_frame_tvalid(1'b0),
    .s_frame_tready,
    .s_tile_tdata(64'd0),
    .s_tile_tuser(1'b0),
    .s_tile_tlast(1'b0),
    .s_tile_tvalid(1'b0),
    .s_tile_tready,
    .m_tile_tdata,
    .m_tile_tuser,
    .m_tile_tlast,
    .m_tile_tvalid,
    .m_tile_tready(1'b0),
    .m_result_tdata,
    .m_result_tlast,
    .m_result_tvalid,
    .m_result_tready(1'b0),
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // PATTERN
  // Each chain gets its own pseudo-random bit stream, kept whole so that the
  // bit leaving a chain can be looked up by the cycle it went in.
  bit pattern [CHAINS][$];
  int unsigned state [CHAINS];

  function automatic int unsigned next_state(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // DELAY SEARCH
  // On a mismatch, find the delay that the chain really shows, for the log.
  function automatic int observed_delay(input int chain, input logic observed [$]);
    for (int delay = 0; delay < observed.size(); delay++) begin
      int agreed = 0;
      int compared = 0;
      for (int cycle = delay; cycle < observed.size(); cycle++) begin
        compared++;
        if (observed[cycle] === (pattern[chain][cycle - delay] ^ inverted[chain]))
          agreed++;
      end
      if (compared >= 64 && agreed == compared)
        return delay;
    end
    return -1;
  endfunction

  logic observed [CHAINS][$];
  int errors [CHAINS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $error("no expected length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      inverted[chain] = 1'b0;
      void'($value$plusargs(name, inverted[chain]));
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = (seed * 32'h9E37_79B9) ^ ((chain + 1) * 32'h85EB_CA6B);
      if (state[chain] == 0)
        state[chain] = 1;
      errors[chain] = 0;
    end

    // Every chain is filled once and then read out whole behind the pattern.
    cycles = 2 * longest + 128;
    $display("shift: %0d cycles, chains of %p flops", cycles, length);

    // Inputs change on the falling edge, outputs are read just before the rising one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][16]);
        scan_in[chain] = state[chain][16];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain]))
            errors[chain]++;
        end
      end
      #1.0;
      shift_clk = 1'b1;
      #(PERIOD / 2.0);
      shift_clk = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        int delay;
        delay = observed_delay(chain, observed[chain]);
        if (delay < 0)
          $display("chain %0d: %0d of %0d bits wrong after %0d cycles, and no fixed delay gives the output",
                   chain, errors[chain], cycles - length[chain], length[chain]);
        else
          $display("chain %0d: %0d of %0d bits wrong after %0d cycles, the output follows the input by %0d cycles",
                   chain, errors[chain], cycles - length[chain], length[chain], delay);
        $error("chain %0d does not shift through %0d flops", chain, length[chain]);
      end else begin
        $display("chain %0d: %0d bits out after exactly %0d cycles", chain, cycles - length[chain], length[chain]);
      end
    end
    if (errors.sum() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
