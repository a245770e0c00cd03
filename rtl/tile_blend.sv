// Tile banks, packet order and the feathered blend of each tile pixel.
module tile_blend
  import efov_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      blend_active,
  input  logic [15:0]               frame_number,
  input  logic [2:0]                feather_log2,
  input  pose_t                     pose,
  input  logic                      fab_in_reset,
  output logic                      blend_end,
  input  logic                      tr_valid,
  output logic                      tr_ready,
  input  logic [63:0]               tr_data,
  input  logic                      tr_user,
  input  logic                      tr_last,
  output logic                      blend_start,
  output logic signed [31:0]        blend_dx0,
  output logic signed [31:0]        blend_dy0,
  input  logic                      warp_busy,
  input  logic                      bs_valid,
  input  logic                      bs_last,
  input  blend_sample_t [LANES-1:0] bs,
  output logic                      tt_valid,
  input  logic                      tt_ready,
  output logic [63:0]               tt_data,
  output logic                      tt_user,
  output logic                      tt_last,
  output logic                      idle
);

  typedef struct packed {
    logic               finish;    // end packet
    logic [15:0]        frame;
    logic signed [15:0] tile_y;
    logic signed [15:0] tile_x;
  } header_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOAD,
    P_HEAD,
    P_PASS,
    P_PRIME,
    P_BLEND,
    P_END
  } proc_state_t;

  // Old words read ahead. A popped entry is read again one cycle later, or two
  // when a write-back takes the bank, and its word is usable four cycles after
  // the read, six at most. The words held in the other entries must last that
  // long, after the popping beat has taken up to LANES - 1 bytes of them. At one
  // lane the one other word lasts eight cycles. At two and three lanes three
  // words last at least eight, so four entries serve both, and the entry is the
  // word's low bits.
  localparam int OLD_DEPTH = (LANES == 1) ? 2 : 4;
  localparam int OLD_BITS  = $clog2(OLD_DEPTH);

  // A fabric reset empties every queue and ends the blend of the frame.
  logic abort;

  assign abort = fab_in_reset;

  // FILL SIDE
  logic       fill_slot;
  logic       fill_busy;           // header taken, data beats expected
  logic [8:0] fill_count;
  logic [1:0] slot_full;
  header_t    slot_header [2];
  logic       take;
  logic       take_header;
  logic       take_data;
  logic       fill_done;
  header_t    in_header;

  assign tr_ready    = !abort && !slot_full[fill_slot];
  assign take        = tr_valid && tr_ready;
  assign take_header = take && tr_user;
  assign take_data   = take && !tr_user && fill_busy;
  assign in_header   = tr_data[48:0];
  assign fill_done   = (take_header && in_header.finish && tr_last)
                       || (take_data && fill_count == 9'd511 && tr_last);

  // Malformed packets leave fill_busy low, so data beats are dropped until a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot  <= 1'b0;
      fill_busy  <= 1'b0;
      fill_count <= 9'd0;
    end else if (abort) begin
      fill_slot  <= 1'b0;
      fill_busy  <= 1'b0;
      fill_count <= 9'd0;
    end else begin
      if (take_header) begin
        fill_busy  <= !in_header.finish && !tr_last;
        fill_count <= 9'd0;
      end else if (take_data) begin
        fill_busy  <= (fill_count != 9'd511) && !tr_last;
        fill_count <= fill_count + 9'd1;
      end
      if (fill_done) begin
        fill_slot <= !fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      slot_header[fill_slot] <= in_header;
    end
  end

  // PACKET SEQUENCE
  // The fill side writes a slot's header only while the slot is empty, so the
  // header of the job stays in its slot until the job is done.
  proc_state_t state;
  logic        proc_slot;
  header_t     job;
  logic        job_blend;
  logic        job_match;
  logic [2:0]  job_feather;
  logic        job_done;
  logic        ended;              // end of this frame's blend already signalled
  logic        fab_reset_seen;
  logic        tile_in_flight;     // blend_start given, last sample not yet seen
  logic        header_push;
  logic        queue_primed;
  logic        out_free;
  logic        last_take;
  logic        s0_valid;
  logic        s0_last;

  assign job = slot_header[proc_slot];

  // Tile origin against the frame position, in Q8 pixels. The tile is near when
  // its first pixel lies within 4096 pixels, ceil(dx / 256) in [-4096, 4096].
  // The warp generator takes the origin with blend_start, while the job's header
  // and the frame's pose are still held, so it needs no register here.
  logic signed [32:0] origin_dx;
  logic signed [32:0] origin_dy;
  logic               near;

  assign origin_dx = {{3{job.tile_x[15]}}, job.tile_x, 14'd0} - {pose.ox[31], pose.ox};
  assign origin_dy = {{3{job.tile_y[15]}}, job.tile_y, 14'd0} - {pose.oy[31], pose.oy};
  assign blend_dx0 = origin_dx[31:0];
  assign blend_dy0 = origin_dy[31:0];
  assign near      = (origin_dx <= 33'sd1048576) && (origin_dx >= -33'sd1048831)
                     && (origin_dy <= 33'sd1048576) && (origin_dy >= -33'sd1048831);

  assign header_push = (state == P_HEAD) && !abort && out_free;
  assign job_done    = !abort
                       && (((state == P_PASS || state == P_BLEND) && last_take)
                           || (state == P_END && !tt_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= P_IDLE;
      proc_slot      <= 1'b0;
      job_blend      <= 1'b0;
      job_match      <= 1'b0;
      job_feather    <= 3'd0;
      ended          <= 1'b0;
      fab_reset_seen <= 1'b0;
      tile_in_flight <= 1'b0;
      blend_start    <= 1'b0;
      blend_end      <= 1'b0;
    end else begin
      blend_start <= 1'b0;
      blend_end   <= 1'b0;

      if (s0_valid && s0_last) begin
        tile_in_flight <= 1'b0;
      end

      if (!blend_active) begin
        ended          <= 1'b0;
        fab_reset_seen <= 1'b0;
      end else if (abort && !ended) begin
        fab_reset_seen <= 1'b1;
      end

      if (abort) begin
        state     <= P_IDLE;
        proc_slot <= 1'b0;
      end else begin
        case (state)
          P_IDLE: begin
            // The lanes can't be stopped, so after a fabric reset the samples of a tile
            // already started are let through unused, and the blend ends after the last.
            if (fab_reset_seen && !tile_in_flight) begin
              blend_end      <= 1'b1;
              ended          <= 1'b1;
              fab_reset_seen <= 1'b0;
            end else if (slot_full[proc_slot] && blend_active && !ended && !fab_reset_seen
                         && !tile_in_flight) begin
              state <= P_LOAD;
            end
          end

          P_LOAD: begin
            job_match   <= (job.frame == frame_number);
            job_blend   <= !job.finish && (job.frame == frame_number) && near;
            job_feather <= (feather_log2 > 3'd4) ? 3'd4 : feather_log2;
            state       <= P_HEAD;
          end

          P_HEAD: begin
            if (header_push) begin
              if (job.finish) begin
                state <= P_END;
              end else if (job_blend) begin
                state <= P_PRIME;
              end else begin
                state <= P_PASS;
              end
            end
          end

          P_PRIME: begin
            if (queue_primed && !warp_busy && !tile_in_flight) begin
              blend_start    <= 1'b1;
              tile_in_flight <= 1'b1;
              state          <= P_BLEND;
            end
          end

          P_END: begin
            if (job_done && job_match) begin
              blend_end <= 1'b1;
              ended     <= 1'b1;
            end
          end

          default: begin
          end
        endcase

        if (job_done) begin
          state     <= P_IDLE;
          proc_slot <= !proc_slot;
        end
      end
    end
  end

  // Slot occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
    end else if (abort) begin
      slot_full <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fill_done && fill_slot == slot[0]) begin
          slot_full[slot] <= 1'b1;
        end else if (job_done && proc_slot == slot[0]) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // OLD WORDS
  logic [63:0]          old_word [OLD_DEPTH];
  logic [OLD_DEPTH-1:0] old_valid;
  logic [OLD_BITS-1:0]  old_fill;  // entry of the next word to arrive
  logic [8:0]           head_word;
  logic [9:0]           prefetch_index;
  logic [OLD_BITS:0]    old_ahead;
  logic                 prefetch_want;
  logic                 head_pop;

  assign queue_primed  = old_valid[0] && old_valid[1];
  assign old_ahead     = prefetch_index[OLD_BITS:0] - head_word[OLD_BITS:0];
  assign prefetch_want = (state == P_PRIME || state == P_BLEND) && !prefetch_index[9]
                         && (old_ahead < (OLD_BITS + 1)'(OLD_DEPTH));

  // SAMPLE PIPELINE
  // Samples come in raster order, each enabled lane on the pixel after the one
  // before it. A beat therefore touches the head word and at most the one after,
  // and the lane that takes byte 7 completes the word being assembled.
  blend_sample_t [LANES-1:0] s0_lane;
  logic                      sample_use;
  logic [4:0]                feather_full;

  assign sample_use   = s0_valid && (state == P_BLEND) && !abort;
  assign feather_full = 5'd1 << job_feather;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_last  <= 1'b0;
      s0_lane  <= '0;
    end else begin
      s0_valid <= bs_valid;
      s0_last  <= bs_last;
      if (bs_valid) begin
        s0_lane <= bs;
      end
    end
  end

  // Stage 1: old pixel, difference and weight
  logic                  s1_valid;
  logic [LANES-1:0]      s1_en;
  logic [LANES-1:0]      s1_in_window;
  logic [LANES-1:0][9:0] s1_difference;
  logic [LANES-1:0][4:0] s1_weight;
  logic [LANES-1:0][7:0] s1_old;
  logic [LANES-1:0][2:0] s1_byte;

  logic [LANES-1:0][8:0] lane_word;
  logic [LANES-1:0][2:0] lane_byte;
  logic [LANES-1:0][7:0] lane_old;
  logic [LANES-1:0][9:0] lane_difference;
  logic [LANES-1:0][4:0] lane_weight;
  logic [LANES-1:0]      lane_closes_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] value;
      logic [6:0] edge_x;
      logic [5:0] edge_y;
      logic [6:0] border;

      lane_word[lane] = {s0_lane[lane].y, s0_lane[lane].x[5:3]};
      lane_byte[lane] = s0_lane[lane].x[2:0];
      lane_old[lane]  = old_word[lane_word[lane][OLD_BITS-1:0]][8 * lane_byte[lane] +: 8];

      value                 = 9'(({1'b0, s0_lane[lane].s} + 13'd8) >> 4);
      lane_difference[lane] = {1'b0, value} - {2'b00, lane_old[lane]};

      // A pixel never written gets the full weight, which gives out = v exactly.
      edge_x = (s0_lane[lane].ix < 7'd126 - s0_lane[lane].ix)
               ? s0_lane[lane].ix : 7'd126 - s0_lane[lane].ix;
      edge_y = (s0_lane[lane].iy < 6'd62 - s0_lane[lane].iy)
               ? s0_lane[lane].iy : 6'd62 - s0_lane[lane].iy;
      border = (edge_x < {1'b0, edge_y}) ? edge_x : {1'b0, edge_y};
      if (lane_old[lane] == 8'd0 || border > {2'b00, feather_full}) begin
        lane_weight[lane] = feather_full;
      end else begin
        lane_weight[lane] = border[4:0];
      end

      lane_closes_head[lane] = s0_lane[lane].en && lane_byte[lane] == 3'd7;
    end
  end

  assign head_pop = sample_use && (|lane_closes_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_en         <= '0;
      s1_in_window  <= '0;
      s1_difference <= '0;
      s1_weight     <= '0;
      s1_old        <= '0;
      s1_byte       <= '0;
    end else begin
      s1_valid <= sample_use;
      if (sample_use) begin
        for (int lane = 0; lane < LANES; lane++) begin
          s1_en[lane]         <= s0_lane[lane].en;
          s1_in_window[lane]  <= s0_lane[lane].in_window;
          s1_difference[lane] <= lane_difference[lane];
          s1_weight[lane]     <= lane_weight[lane];
          s1_old[lane]        <= lane_old[lane];
          s1_byte[lane]       <= lane_byte[lane];
        end
      end
    end
  end

  // Stage 2: weighted step, ((v - p) * w + F / 2) >> f
  // With w at most F the step lies in [-255, 256], so ten bits hold it.
  logic                  s2_valid;
  logic [LANES-1:0]      s2_en;
  logic [LANES-1:0]      s2_in_window;
  logic [LANES-1:0][9:0] s2_step;
  logic [LANES-1:0][7:0] s2_old;
  logic [LANES-1:0][2:0] s2_byte;
  logic [LANES-1:0][9:0] lane_step;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [14:0] rounded;

      rounded = 15'(signed'(s1_difference[lane])) * signed'({10'd0, s1_weight[lane]})
                + signed'({11'd0, feather_full[4:1]});
      lane_step[lane] = 10'(rounded >>> job_feather);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_en        <= '0;
      s2_in_window <= '0;
      s2_step      <= '0;
      s2_old       <= '0;
      s2_byte      <= '0;
    end else begin
      s2_valid <= s1_valid && !abort;
      if (s1_valid) begin
        s2_en        <= s1_en;
        s2_in_window <= s1_in_window;
        s2_step      <= lane_step;
        s2_old       <= s1_old;
        s2_byte      <= s1_byte;
      end
    end
  end

  // Old pixel plus step, clamped, then word assembly
  logic [LANES-1:0][7:0] lane_out;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [10:0] blended;

      blended = 11'(signed'(s2_step[lane])) + signed'({3'd0, s2_old[lane]});
      if (!s2_in_window[lane]) begin
        lane_out[lane] = s2_old[lane];
      end else if (blended < 11'sd1) begin
        lane_out[lane] = 8'd1;
      end else if (blended > 11'sd255) begin
        lane_out[lane] = 8'd255;
      end else begin
        lane_out[lane] = blended[7:0];
      end
    end
  end

  logic [63:0] assembly;
  logic [63:0] merged_now;
  logic [63:0] merged_next;
  logic        word_complete;
  logic        write_valid;
  logic [9:0]  write_count;        // words written back, so also the word in assembly

  // Lanes after the one that completes a word start the next word.
  always_comb begin
    merged_now    = assembly;
    merged_next   = '0;
    word_complete = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s2_valid && s2_en[lane]) begin
        // Bytes are written by constant selects, because the Yosys SystemVerilog
        // reader maps a variable part-select on the left to byte 0 alone.
        for (int b = 0; b < 8; b++) begin
          if (s2_byte[lane] == 3'(b)) begin
            if (word_complete) begin
              merged_next[8 * b +: 8] = lane_out[lane];
            end else begin
              merged_now[8 * b +: 8] = lane_out[lane];
            end
          end
        end
        if (s2_byte[lane] == 3'd7) begin
          word_complete = 1'b1;
        end
      end
    end
  end

  assign write_valid = word_complete && !abort;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      assembly <= word_complete ? merged_next : merged_now;
    end
  end

  // BANK ACCESS
  // Write-back of blended words comes first because samples can't be held back,
  // then the read-ahead of old words, then reads for the output.
  logic       send_want;
  logic       send_hold;           // a read for the output was dropped, wait for a pop
  logic       prefetch_issue;
  logic       send_issue;
  logic       proc_en;
  logic [8:0] proc_address;
  logic [9:0] send_index;
  logic       reads_in_flight;
  logic [2:0] read_old;            // read tags, one stage per cycle of latency
  logic [2:0] read_send;

  assign send_want = (state == P_PASS || state == P_BLEND) && !abort && !send_index[9]
                     && !send_hold && (state == P_PASS || send_index < write_count);

  assign prefetch_issue  = prefetch_want && !abort && !write_valid;
  assign send_issue      = send_want && !write_valid && !prefetch_want;
  assign proc_en         = write_valid || prefetch_issue || send_issue;
  assign proc_address    = write_valid ? write_count[8:0]
                         : prefetch_issue ? prefetch_index[8:0] : send_index[8:0];
  assign reads_in_flight = (|read_old) || (|read_send);

  // Bank input registers, driven straight onto the macro pins
  logic [1:0]       bank_en;
  logic [1:0]       bank_take;
  logic [1:0]       bank_we;
  logic [1:0][8:0]  bank_address;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;

  // Next cycle's bank selects, for the banks' tap gates
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_take[bank] = (proc_en && proc_slot == bank[0]) || (take_data && fill_slot == bank[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en      <= 2'b00;
      bank_we      <= 2'b00;
      bank_address <= '0;
      bank_wdata   <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (proc_en && proc_slot == bank[0]) begin
          bank_en[bank]      <= 1'b1;
          bank_we[bank]      <= write_valid;
          bank_address[bank] <= proc_address;
          if (write_valid) begin
            bank_wdata[bank] <= merged_now;
          end
        end else if (take_data && fill_slot == bank[0]) begin
          bank_en[bank]      <= 1'b1;
          bank_we[bank]      <= 1'b1;
          bank_address[bank] <= fill_count;
          bank_wdata[bank]   <= tr_data;
        end else begin
          bank_en[bank] <= 1'b0;
          bank_we[bank] <= 1'b0;
        end
      end
    end
  end

  sram_512x64 u_tile_p (
    .clk       (clk),
    .read_clk  (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[0]),
    .en_next   (bank_take[0]),
    .we        (bank_we[0]),
    .addr      (bank_address[0]),
    .wdata     (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  sram_512x64 u_tile_q (
    .clk       (clk),
    .read_clk  (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (bank_en[1]),
    .en_next   (bank_take[1]),
    .we        (bank_we[1]),
    .addr      (bank_address[1]),
    .wdata     (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  // Read tags: issue, macro edge, read register, then the data are taken here.
  // No tagged read is in flight when the job changes, so the data come from the
  // bank of the job.
  logic [63:0] read_data;
  logic        send_arrive;
  logic        send_take;
  logic        send_drop;

  assign read_data   = bank_rdata[proc_slot];
  assign send_arrive = read_send[2] && !abort;
  assign send_take   = send_arrive && out_free;
  assign send_drop   = send_arrive && !out_free;

  // A read that finds the output register full is dropped with the reads behind
  // it, and the output is read again from that word once the register moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_old  <= '0;
      read_send <= '0;
    end else if (abort) begin
      read_old  <= '0;
      read_send <= '0;
    end else begin
      read_old  <= {read_old[1:0], prefetch_issue};
      read_send <= send_drop ? 3'd0 : {read_send[1:0], send_issue};
    end
  end

  // Counters of the job
  logic [9:0] out_index;           // data beats taken into the output register

  assign last_take = send_take && out_index[8:0] == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index     <= 10'd0;
      out_index      <= 10'd0;
      send_hold      <= 1'b0;
      write_count    <= 10'd0;
      prefetch_index <= 10'd0;
    end else if (abort || state == P_LOAD) begin
      send_index     <= 10'd0;
      out_index      <= 10'd0;
      send_hold      <= 1'b0;
      write_count    <= 10'd0;
      prefetch_index <= 10'd0;
    end else begin
      if (send_drop) begin
        send_index <= out_index;
        send_hold  <= 1'b1;
      end else begin
        if (send_issue) begin
          send_index <= send_index + 10'd1;
        end
        if (tt_valid && tt_ready) begin
          send_hold <= 1'b0;
        end
      end
      if (send_take) begin
        out_index <= out_index + 10'd1;
      end
      if (write_valid) begin
        write_count <= write_count + 10'd1;
      end
      if (prefetch_issue) begin
        prefetch_index <= prefetch_index + 10'd1;
      end
    end
  end

  // Old word entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= '0;
      old_fill  <= '0;
      head_word <= 9'd0;
    end else if (abort || state == P_LOAD) begin
      old_valid <= '0;
      old_fill  <= '0;
      head_word <= 9'd0;
    end else begin
      if (read_old[2]) begin
        old_valid[old_fill] <= 1'b1;
        old_fill            <= old_fill + 1'b1;
      end
      if (head_pop) begin
        old_valid[head_word[OLD_BITS-1:0]] <= 1'b0;
        head_word                          <= head_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_old[2]) begin
      old_word[old_fill] <= read_data;
    end
  end

  // OUTPUT REGISTER
  logic        out_valid;
  logic [65:0] out_beat;

  assign out_free = !out_valid || tt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (abort) begin
      out_valid <= 1'b0;
    end else if (header_push || send_take) begin
      out_valid <= 1'b1;
    end else if (tt_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      out_beat <= {job.finish, 1'b1, 15'd0, job};
    end else if (send_take) begin
      out_beat <= {out_index[8:0] == 9'd511, 1'b0, read_data};
    end
  end

  assign tt_valid = out_valid;
  assign tt_last  = out_beat[65];
  assign tt_user  = out_beat[64];
  assign tt_data  = out_beat[63:0];

  // IDLE
  assign idle = (state == P_IDLE) && !fill_busy && (slot_full == 2'b00) && !tr_valid
                && !abort && !out_valid && !tile_in_flight && !fab_reset_seen
                && !(ended && !blend_active) && !s0_valid && !s1_valid && !s2_valid
                && !reads_in_flight && (bank_en == 2'b00) && !blend_start && !blend_end;

  // CHECKS
  // The two sides never address one bank in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(proc_en && take_data && proc_slot == fill_slot));

  // The old words read ahead never exceed their entries.
  assert property (@(posedge clk) disable iff (!rst_n)
    old_ahead <= (OLD_BITS + 1)'(OLD_DEPTH));

  // No tagged read crosses a change of job, whose bank then changes.
  assert property (@(posedge clk) disable iff (!rst_n)
    !job_done || (read_old == 3'd0 && (read_send == 3'd0 || (read_send == 3'b100 && send_take))));

  // Each word is written back once, after its last pixel.
  assert property (@(posedge clk) disable iff (!rst_n)
    !write_valid || !write_count[9]);

  // Raster order: every enabled lane takes the pixel after the one before it.
  logic [11:0] next_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pixel <= '0;
    end else if (state == P_LOAD) begin
      next_pixel <= '0;
    end else if (sample_use) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (s0_lane[lane].en) begin
          next_pixel <= {s0_lane[lane].y, s0_lane[lane].x[5:0]} + 12'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_checks
    // The old word of every sample is present.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(sample_use && s0_lane[lane].en) || old_valid[lane_word[lane][OLD_BITS-1:0]]);
    assert property (@(posedge clk) disable iff (!rst_n)
      !(sample_use && s0_lane[lane].en)
      || (lane_word[lane] == head_word) || (lane_word[lane] == head_word + 9'd1));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(sample_use && s0_lane[lane].en)
      || {s0_lane[lane].y, s0_lane[lane].x[5:0]} == next_pixel + 12'(lane));
    if (lane > 0) begin : gen_prefix
      assert property (@(posedge clk) disable iff (!rst_n)
        !(sample_use && s0_lane[lane].en) || s0_lane[lane - 1].en);
    end
  end

endmodule
