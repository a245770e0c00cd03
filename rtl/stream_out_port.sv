// Fabric-side output register of a stream, with the abort beat after a core reset.
module stream_out_port #(
  parameter int                 WIDTH      = 66,
  parameter int                 LAST_BIT   = 65,
  parameter int                 DATA_BITS  = 64,   // low bits with no reset
  parameter logic [WIDTH-1:0]   ABORT_BEAT = '0,
  parameter int                 PACKET_BEATS = 0,  // length of a whole packet, 0 for any
  parameter bit                 HOLD_LAST  = 1'b0  // pop a packet's last beat only once taken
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
  logic abort_pad;
  logic open_packet;     // a beat without tlast has left, and no tlast since
  logic abort_pending;
  logic head_held;       // the output register holds the input's head, not yet popped
  logic in_fresh;
  logic last_in;

  assign load         = !out_valid || out_ready;
  assign taken        = out_valid && out_ready;
  assign open_after   = taken ? !out_data[LAST_BIT] : open_packet;
  assign abort_wanted = abort_pending || peer_in_reset;
  assign in_fresh     = in_valid && !head_held;
  assign last_in      = HOLD_LAST && in_data[LAST_BIT];

  // New beats wait while an abort is owed, so that the abort beat goes out first.
  // With HOLD_LAST the last beat of a packet is copied into the register and
  // popped only when it is taken, so the writer sees its FIFO empty only once
  // the whole packet has left the port.
  assign in_ready = (load && !abort_wanted && !last_in) || (head_held && taken);

  // BEATS OF THE OPEN PACKET
  // An abort after PACKET_BEATS - 1 beats would close a packet of full length,
  // so it is sent as a zero beat without tlast and then the abort beat.
  if (PACKET_BEATS > 0) begin : g_count
    localparam int COUNT_BITS = $clog2(PACKET_BEATS + 1);

    logic [COUNT_BITS-1:0] beats_out;
    logic [COUNT_BITS-1:0] beats_after;

    assign beats_after = taken ? (out_data[LAST_BIT] ? '0 : beats_out + 1'b1) : beats_out;
    assign abort_pad   = (beats_after == COUNT_BITS'(PACKET_BEATS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beats_out <= '0;
      end else begin
        beats_out <= beats_after;
      end
    end
  end else begin : g_no_count
    assign abort_pad = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else if (peer_in_reset || (head_held && taken)) begin
      head_held <= 1'b0;
    end else if (load && !abort_wanted && in_valid && last_in) begin
      head_held <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  // The data bits have no reset and load under a gate opened by the ready and
  // a beat or an owed abort. Synthesis gates no enable that reads a register
  // with an asynchronous reset, so that enable reads copies of out_valid and
  // abort_pending that clear on the first edge of a reset instead. The flag
  // bits keep their reset, because they must be known after one.
  localparam logic [WIDTH-1:DATA_BITS] PAD_FLAGS = ABORT_BEAT[WIDTH-1:DATA_BITS]
                                                    & ~(WIDTH - DATA_BITS)'(1 << (LAST_BIT - DATA_BITS));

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
        abort_pending <= abort_wanted && open_after && abort_pad;
        if (abort_wanted && open_after) begin
          out_valid <= 1'b1;
          out_flags <= abort_pad ? PAD_FLAGS : ABORT_BEAT[WIDTH-1:DATA_BITS];
        end else if (abort_wanted) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_fresh;
          if (in_fresh) begin
            out_flags <= in_data[WIDTH-1:DATA_BITS];
          end
        end
      end else begin
        abort_pending <= abort_wanted;
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_copy   <= rst_n && (load ? ((abort_wanted && open_after) || (!abort_wanted && in_fresh)) : out_valid);
    pending_copy <= rst_n && (load ? (abort_wanted && open_after && abort_pad) : abort_wanted);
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
