// Configuration packet parser and the active configuration registers.
module cfg_regs
  import efov_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat,
  input  logic [63:0] data,
  input  logic [1:0]  user,
  input  logic        last,
  output cfg_t        cfg_active
);

  // PACKET STATE
  // A packet is exactly two beats. Any other shape closes it without effect, and
  // a beat with user[0] set always opens a new packet or frame.

  logic        open;                     // beat 0 taken, beat 1 expected
  logic [35:0] first_beat;
  logic        commit;

  assign commit = beat & open & (user == 2'b10) & last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (beat) begin
      open <= (user == 2'b11) & ~last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && user == 2'b11) begin
      first_beat <= data[35:0];
    end
  end

  // ACTIVE CONFIGURATION

  logic [2:0] feather;

  // Feather codes above 4 read as 4
  assign feather = (first_beat[35:33] > 3'd4) ? 3'd4 : first_beat[35:33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_active <= CFG_RESET;
    end else if (commit) begin
      cfg_active.iter_quarter  <= first_beat[3:0];
      cfg_active.iter_half     <= first_beat[7:4];
      cfg_active.iter_full     <= first_beat[11:8];
      cfg_active.conv_t        <= first_beat[19:12];
      cfg_active.conv_theta    <= first_beat[27:20];
      cfg_active.singular_log2 <= first_beat[32:28];
      cfg_active.feather_log2  <= feather;
      cfg_active.crop_x        <= data[7:0];
      cfg_active.crop_y        <= data[19:8];
    end
  end

endmodule
