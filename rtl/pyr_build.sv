// Window capture with the half- and quarter-resolution levels built on the fly.
module pyr_build
  import efov_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fr_valid,
  output logic             fr_ready,
  input  logic [63:0]      fr_data,
  input  logic [1:0]       fr_user,
  input  logic             fr_last,
  input  logic             pix_in_reset,
  input  cfg_t             cfg_active,
  input  logic             cap_allow,
  input  logic             cap_set,
  output logic             cap_start,
  output logic             cap_done,
  output logic             cap_fail,
  output logic             cap_drop,
  output logic             cap_active,
  output logic             bank_set,        // set whose banks cap_active claims
  output logic [3:0]       pb_en,
  output logic [3:0]       pb_en_next,      // pb_en may be set in the next cycle
  output logic [3:0]       pb_we,
  output logic [3:0][8:0]  pb_addr,
  output logic [3:0][63:0] pb_wdata,
  input  logic [3:0][63:0] pb_rdata,
  output logic             idle
);

  localparam int FULL_EVEN = 0;
  localparam int FULL_ODD  = 1;
  localparam int PYR_EVEN  = 2;
  localparam int PYR_ODD   = 3;

  // CAPTURE STATE

  logic        capturing;                // window rows still to come
  logic        draining;                 // last window beat taken, writes in flight
  logic [11:0] lines_before;             // frame lines left before the window
  logic [7:0]  words_before;             // line words left before the window
  logic [5:0]  row;                      // window row of the current line
  logic [4:0]  word;                     // window words taken in this line, 16 when done
  logic [7:0]  crop_x;
  logic        capture_set;              // set under capture, kept to its last write

  logic        fire;
  logic        frame_start;
  logic        tracked;
  logic        counted;
  logic [11:0] at_lines_before;
  logic [7:0]  at_words_before;
  logic [5:0]  at_row;
  logic [4:0]  at_word;
  logic [7:0]  line_crop_x;
  logic        row_live;
  logic        in_window;
  logic        line_complete;
  logic        window_beat;
  logic        short_line;
  logic        last_beat;
  logic        pipeline_busy;
  logic        writes_left;
  logic        pix_reset_seen;
  logic        truncated;
  logic        start_cut;
  logic        write_cut;

  // A beat that opens a frame or packet waits only for the writes of a finished
  // window. One that arrives while a capture is open ends it in the same cycle.
  assign fr_ready    = ~(fr_user[0] & draining);
  assign fire        = fr_valid & fr_ready;
  assign frame_start = fire & (fr_user == 2'b01);
  assign tracked     = fire & (fr_user == 2'b00) & capturing;
  assign counted     = (frame_start & cap_allow) | tracked;

  // Position of this beat, the frame start taking the crop as it stands now
  assign at_lines_before = frame_start ? cfg_active.crop_y : lines_before;
  assign at_words_before = frame_start ? cfg_active.crop_x : words_before;
  assign at_row          = frame_start ? 6'd0 : row;
  assign at_word         = frame_start ? 5'd0 : word;
  assign line_crop_x     = frame_start ? cfg_active.crop_x : crop_x;

  assign row_live      = at_lines_before == 12'd0;
  assign in_window     = row_live & (at_words_before == 8'd0) & ~at_word[4];
  assign line_complete = at_word[4] | (in_window & (at_word[3:0] == 4'd15));
  assign window_beat   = counted & in_window;
  assign short_line    = counted & fr_last & row_live & ~line_complete;
  assign last_beat     = window_beat & (at_row == 6'd63) & (at_word == 5'd15);

  // OUTCOMES
  // The pixel reset acts only once this clock has sampled it. The clock then
  // runs on the next edge as well, so the failure is one edge long, also where
  // the gate was shut while the capture waited for beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_reset_seen <= 1'b0;
    end else begin
      pix_reset_seen <= pix_in_reset;
    end
  end

  assign truncated = capturing & ((fire & fr_user[0]) | (pix_in_reset & pix_reset_seen));
  assign start_cut = frame_start & short_line;

  // A malformed start that also truncates the open capture is reported as a
  // drop, so the two ended captures count two.
  assign cap_start = frame_start & cap_allow & ~(start_cut & truncated);
  assign cap_drop  = frame_start & (~cap_allow | (start_cut & truncated));
  assign cap_fail  = short_line | truncated;
  assign cap_done  = draining & ~writes_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing   <= 1'b0;
      draining    <= 1'b0;
      capture_set <= 1'b0;
    end else begin
      if (cap_start) begin
        capture_set <= cap_set;
      end
      if (cap_start && !start_cut) begin
        capturing <= 1'b1;
      end else if (cap_fail || last_beat) begin
        capturing <= 1'b0;
      end
      if (last_beat) begin
        draining <= 1'b1;
      end else if (cap_done) begin
        draining <= 1'b0;
      end
    end
  end

  // POSITION COUNTERS

  always_ff @(posedge clk) begin
    if (frame_start) begin
      crop_x <= cfg_active.crop_x;
    end
    if (counted) begin
      if (fr_last) begin
        words_before <= line_crop_x;
        word         <= 5'd0;
        if (row_live) begin
          lines_before <= at_lines_before;
          row          <= at_row + 6'd1;
        end else begin
          lines_before <= at_lines_before - 12'd1;
          row          <= at_row;
        end
      end else begin
        lines_before <= at_lines_before;
        row          <= at_row;
        if (at_words_before != 8'd0) begin
          words_before <= at_words_before - 8'd1;
          word         <= at_word;
        end else begin
          words_before <= at_words_before;
          word         <= at_word + {4'd0, ~at_word[4]};
        end
      end
    end
  end

  // PIPELINE
  // Odd rows go on: the row above is read back from full_even at stage 1 and
  // arrives registered (R2) at stage 4, where the half pixels are formed. On rows
  // 3 mod 4 the half row above is read back from pyr_even at stage 2 and arrives
  // at stage 5, where the quarter pixels are formed. A failed capture empties it.
  // The odd row waits for its row above as four sums of pixel pairs, which is all
  // that the half pixels take from it, and its row number drops bit 0.

  logic            flush;
  logic [5:1]      stage_valid;
  logic [4:0]      stage_row [1:5];    // row bits 5:1
  logic [3:0]      stage_word [1:5];
  logic [3:0][8:0] stage_sums [1:4];
  logic [3:0][8:0] beat_sums;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_sums[j] = {1'b0, fr_data[16*j +: 8]} + {1'b0, fr_data[16*j+8 +: 8]};
    end
  end

  assign flush = cap_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], window_beat & at_row[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (window_beat && at_row[0]) begin
      stage_row[1]  <= at_row[5:1];
      stage_word[1] <= at_word[3:0];
      stage_sums[1] <= beat_sums;
    end
    for (int s = 2; s <= 5; s++) begin
      if (stage_valid[s-1]) begin
        stage_row[s]  <= stage_row[s-1];
        stage_word[s] <= stage_word[s-1];
      end
    end
    for (int s = 2; s <= 4; s++) begin
      if (stage_valid[s-1]) begin
        stage_sums[s] <= stage_sums[s-1];
      end
    end
  end

  // R2 REGISTERS
  // A read-back half word stays in R1 until the next read-back, which reaches
  // R1 only after the odd beat of its pair has left stage 4, so each beat of the
  // pair takes its own four half pixels from it.

  logic [63:0] above_full;               // full row above, for stage 4
  logic [31:0] above_pair;               // half row above this beat, for stage 5

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      above_full <= pb_rdata[FULL_EVEN];
    end
    if (stage_valid[4] && stage_row[4][0]) begin
      above_pair <= stage_word[4][0] ? pb_rdata[PYR_EVEN][63:32] : pb_rdata[PYR_EVEN][31:0];
    end
  end

  // HALF PIXELS AT STAGE 4
  // Each odd-row beat gives four half pixels, and two beats make a half word.

  logic [3:0][7:0] half_now;
  logic [31:0]     half_low;
  logic [1:0][8:0] half_sums;              // pairs of this beat's half pixels
  logic            half_write;
  logic [7:0]      half_addr;
  logic            half_bank;              // 0 pyr_even, 1 pyr_odd

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      half_now[j] = 8'(({2'b0, above_full[16*j +: 8]} + {2'b0, above_full[16*j+8 +: 8]}
                      + {1'b0, stage_sums[4][j]} + 10'd2) >> 2);
    end
  end

  assign half_write = stage_valid[4] & stage_word[4][0];
  assign half_bank  = stage_row[4][0];
  assign half_addr  = {1'b0, stage_row[4][4:1], stage_word[4][3:1]};

  always_ff @(posedge clk) begin
    if (stage_valid[4] && !stage_word[4][0]) begin
      half_low <= half_now;
    end
    if (stage_valid[4]) begin
      half_sums[0] <= {1'b0, half_now[0]} + {1'b0, half_now[1]};
      half_sums[1] <= {1'b0, half_now[2]} + {1'b0, half_now[3]};
    end
  end

  // QUARTER PIXELS AT STAGE 5
  // Each beat of a row 3 mod 4 gives two quarter pixels, four beats a word.

  logic [1:0][7:0] quarter_now;
  logic [47:0]     quarter_low;
  logic            quarter_new;
  logic [7:0]      quarter_addr;
  logic            quarter_bank;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      quarter_now[j] = 8'(({1'b0, half_sums[j]}
                         + {2'b0, above_pair[16*j +: 8]} + {2'b0, above_pair[16*j+8 +: 8]}
                         + 10'd2) >> 2);
    end
  end

  assign quarter_new  = stage_valid[5] & stage_row[5][0] & (stage_word[5][1:0] == 2'b11);
  assign quarter_bank = stage_row[5][1];
  assign quarter_addr = {1'b1, 2'b00, stage_row[5][4:2], stage_word[5][3:2]};

  always_ff @(posedge clk) begin
    if (stage_valid[5] && stage_row[5][0]) begin
      case (stage_word[5][1:0])
        2'd0: quarter_low[15:0]  <= quarter_now;
        2'd1: quarter_low[31:16] <= quarter_now;
        2'd2: quarter_low[47:32] <= quarter_now;
        default: ;
      endcase
    end
  end

  // BANK REQUESTS
  // pyr_even serves the half readback first; a quarter word that meets it
  // waits one cycle in quarter_held. No other pair of requests can meet. Only
  // the word's two new pixels are held, because quarter_low changes no earlier
  // than the edge that ends the wait.

  logic        readback;
  logic [7:0]  readback_addr;
  logic        quarter_held;
  logic [15:0] held_pixels;
  logic [7:0]  held_addr;
  logic        held_bank;
  logic        quarter_go;
  logic [63:0] quarter_go_data;
  logic [7:0]  quarter_go_addr;
  logic        quarter_go_bank;
  logic        quarter_blocked;

  assign readback      = stage_valid[1] & stage_row[1][0] & ~stage_word[1][0];
  assign readback_addr = {1'b0, stage_row[1][4:1], stage_word[1][3:1]};

  assign quarter_go      = quarter_held | quarter_new;
  assign quarter_go_data = {quarter_held ? held_pixels : quarter_now, quarter_low};
  assign quarter_go_addr = quarter_held ? held_addr : quarter_addr;
  assign quarter_go_bank = quarter_held ? held_bank : quarter_bank;
  assign quarter_blocked = quarter_go_bank ? half_write & half_bank
                                           : readback | (half_write & ~half_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_held <= 1'b0;
    end else if (flush) begin
      quarter_held <= 1'b0;
    end else begin
      quarter_held <= quarter_go & quarter_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_go && quarter_blocked) begin
      held_pixels <= quarter_now;
      held_addr   <= quarter_go_addr;
      held_bank   <= quarter_go_bank;
    end
  end

  // BANK PORT REGISTERS
  // Both full-resolution banks take the beat's address and word from one pair of
  // registers. An even row writes full_even, and an odd row writes full_odd and
  // reads its row above from full_even at the same address.

  logic [3:0]       port_en;
  logic [3:0]       port_en_next;
  logic             full_even_we;
  logic [8:0]       full_addr;
  logic [63:0]      full_wdata;
  logic             pyr_even_we;
  logic [7:0]       pyr_even_addr;
  logic [63:0]      pyr_even_wdata;
  logic             pyr_odd_we;
  logic [7:0]       pyr_odd_addr;
  logic [63:0]      pyr_odd_wdata;

  // A start beat's own write survives the flush of the capture it truncates
  assign write_cut = short_line | (truncated & ~frame_start);

  assign port_en_next[FULL_EVEN] = window_beat & ~write_cut;
  assign port_en_next[FULL_ODD]  = window_beat & at_row[0] & ~write_cut;
  assign port_en_next[PYR_EVEN]  = ~flush & (readback | (half_write & ~half_bank)
                                   | (quarter_go & ~quarter_go_bank & ~quarter_blocked));
  assign port_en_next[PYR_ODD]   = ~flush & ((half_write & half_bank)
                                   | (quarter_go & quarter_go_bank & ~quarter_blocked));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= '0;
    end else begin
      port_en <= port_en_next;
    end
  end

  always_ff @(posedge clk) begin
    if (window_beat) begin
      full_even_we <= ~at_row[0];
      full_addr    <= {at_row[5:1], at_word[3:0]};
      full_wdata   <= fr_data;
    end

    if (readback) begin
      pyr_even_we    <= 1'b0;
      pyr_even_addr  <= readback_addr;
    end else if (half_write && !half_bank) begin
      pyr_even_we    <= 1'b1;
      pyr_even_addr  <= half_addr;
      pyr_even_wdata <= {half_now, half_low};
    end else if (quarter_go && !quarter_go_bank) begin
      pyr_even_we    <= 1'b1;
      pyr_even_addr  <= quarter_go_addr;
      pyr_even_wdata <= quarter_go_data;
    end

    if (half_write && half_bank) begin
      pyr_odd_we    <= 1'b1;
      pyr_odd_addr  <= half_addr;
      pyr_odd_wdata <= {half_now, half_low};
    end else if (quarter_go && quarter_go_bank) begin
      pyr_odd_we    <= 1'b1;
      pyr_odd_addr  <= quarter_go_addr;
      pyr_odd_wdata <= quarter_go_data;
    end
  end

  assign pb_en      = port_en;
  assign pb_en_next = port_en_next | port_en;   // also right when this clock is gated off
  assign pb_we      = {pyr_odd_we, pyr_even_we, 1'b1, full_even_we};
  assign pb_addr    = {{1'b0, pyr_odd_addr}, {1'b0, pyr_even_addr}, full_addr, full_addr};
  assign pb_wdata   = {pyr_odd_wdata, pyr_even_wdata, full_wdata, full_wdata};

  // CAPTURE END
  // The capture ends in the cycle that forms its last write, because a frame or
  // packet start waits for the end, and the frame FIFO is sized for that wait.
  // The banks of the set stay claimed while that write sits in the port
  // registers, so the claim follows the set kept here rather than the target,
  // which moves on at the end.
  assign writes_left   = stage_valid[4:1] != '0;
  assign pipeline_busy = (stage_valid != '0) | quarter_held;
  assign idle          = ~draining & ~pipeline_busy & (port_en == 4'd0);
  assign cap_active    = capturing | draining | (port_en != 4'd0);
  assign bank_set      = capture_set;

  // CHECKS

  a_set_steady: assert property (@(posedge clk) disable iff (!rst_n)
    !(capturing && !cap_start && cap_set != capture_set));
  a_readback_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(readback && half_write && !half_bank));
  a_quarter_single: assert property (@(posedge clk) disable iff (!rst_n)
    !(quarter_held && quarter_new));
  a_quarter_one_wait: assert property (@(posedge clk) disable iff (!rst_n)
    !(quarter_held && quarter_blocked));
  a_start_clean: assert property (@(posedge clk) disable iff (!rst_n)
    !(cap_start && (draining || (capturing && !truncated))));
  a_one_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(truncated && (last_beat || (short_line && !frame_start))));
  a_last_write_out: assert property (@(posedge clk) disable iff (!rst_n)
    !(cap_done && quarter_go && quarter_blocked));

endmodule
