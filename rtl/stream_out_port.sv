// Fabric-side output register of a stream, with the abort beat after a core reset.
module stream_out_port #(
  parameter int                 WIDTH      = 66,
  parameter int                 LAST_BIT   = 65,
  parameter int                 DATA_BITS  = 64,   // low bits with no reset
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
  // The data bits have no reset and load under a gate opened by the ready and
  // a beat or an owed abort. Synthesis gates no enable that reads a register
  // with an asynchronous reset, so that enable reads copies of out_valid and
  // abort_pending that clear on the first edge of a reset instead. The flag
  // bits keep their reset, because they must be known after one.
  logic                     valid_copy;
  logic                     pending_copy;
  logic                     take_data;
  logic [WIDTH-1:DATA_BITS] out_flags;
  logic [DATA_BITS-1:0]     out_payload;

  assign take_data = (!valid_copy || out_ready) && (in_valid || pending_copy || peer_in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_flags     <= '0;
      open_packet   <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      open_packet <= open_after;

      if (load) begin
        abort_pending <= 1'b0;
        if (abort_wanted && open_after) begin
          out_valid <= 1'b1;
          out_flags <= ABORT_BEAT[WIDTH-1:DATA_BITS];
        end else if (abort_wanted) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
          if (in_valid) begin
            out_flags <= in_data[WIDTH-1:DATA_BITS];
          end
        end
      end else begin
        abort_pending <= abort_wanted;
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_copy   <= rst_n && (load ? ((abort_wanted && open_after) || (!abort_wanted && in_valid)) : out_valid);
    pending_copy <= rst_n && !load && abort_wanted;
  end

  // The data may also load while no beat is offered, but never while a valid
  // beat waits.
  always_ff @(posedge clk) begin
    if (take_data) begin
      out_payload <= (abort_wanted && open_after) ? ABORT_BEAT[DATA_BITS-1:0] : in_data[DATA_BITS-1:0];
    end
  end

  assign out_data = {out_flags, out_payload};

endmodule
