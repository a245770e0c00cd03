`timescale 1ns/1ps

// Runs the top-level testbench and records the netlist's activity in one time window.
module power_window;

  efov_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string file = "activity.vcd";

  // Only the nets of the netlist are recorded, not the insides of the cell models.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $error("no activity window given");
      $finish;
    end
    void'($value$plusargs("window_vcd=%s", file));
    $dumpfile(file);
    #(from_ns);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("WINDOW DONE %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
