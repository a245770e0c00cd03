// Fabric-side output register of a stream, with the abort beat after a core reset.
module stream_out_port #(
  parameter int                 WIDTH      = 66,
  parameter int                 LAST_BIT   = 65,
  parameter logic [WIDTH-1:0]   ABORT_BEAT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peer_in_reset,  // core side in reset, as seen here
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // HANDSHAKE
  logic load;
  logic taken;
  logic open_after;
  logic abort_wanted;
  logic open_packet;     // a beat without tlast has left, and no tlast since
  logic abort_pending;

  assign load         = !out_valid || out_ready;
  assign taken        = out_valid && out_ready;
  assign open_after   = taken ? !out_data[LAST_BIT] : open_packet;
  assign abort_wanted = abort_pending || peer_in_reset;

  // New beats wait while an abort is owed, so that the abort beat goes out first.
  assign in_ready = load && !abort_wanted;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_data      <= '0;
      open_packet   <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      open_packet <= open_after;

      if (load) begin
        abort_pending <= 1'b0;
        if (abort_wanted && open_after) begin
          out_valid <= 1'b1;
          out_data  <= ABORT_BEAT;
        end else if (abort_wanted) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          if (in_valid) begin
            out_data <= in_data;
          end
        end
      end else begin
        abort_pending <= abort_wanted;
      end
    end
  end

endmodule
