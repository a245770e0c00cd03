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
    P_CHECK,
    P_HEAD,
    P_PASS,
    P_PRIME,
    P_BLEND,
    P_END
  } proc_state_t;

  localparam int QUEUE_SIZE = 4;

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
  logic [9:0]  send_index;
  logic [9:0]  write_count;
  logic [9:0]  prefetch_index;
  logic        header_push;
  logic        reads_in_flight;
  logic [2:0]  send_count;
  logic        queue_primed;
  logic        s0_valid;
  logic        s0_last;

  // Tile reach against the frame position
  logic signed [24:0] reach_x;
  logic signed [24:0] reach_y;
  logic               near;

  assign near = (reach_x <= 25'sd4096) && (reach_x >= -25'sd4096)
                && (reach_y <= 25'sd4096) && (reach_y >= -25'sd4096);

  assign header_push = (state == P_HEAD) && !abort && !reads_in_flight
                       && (send_count < 3'(QUEUE_SIZE));
  assign job_done    = !abort
                       && (((state == P_PASS || state == P_BLEND) && send_index[9])
                           || (state == P_END && send_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= P_IDLE;
      proc_slot      <= 1'b0;
      job            <= '0;
      reach_x        <= '0;
      reach_y        <= '0;
      job_blend      <= 1'b0;
      job_match      <= 1'b0;
      job_feather    <= 3'd0;
      ended          <= 1'b0;
      fab_reset_seen <= 1'b0;
      tile_in_flight <= 1'b0;
      blend_start    <= 1'b0;
      blend_end      <= 1'b0;
      blend_dx0      <= '0;
      blend_dy0      <= '0;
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
              job   <= slot_header[proc_slot];
              state <= P_LOAD;
            end
          end

          P_LOAD: begin
            job_match   <= (job.frame == frame_number);
            job_feather <= (feather_log2 > 3'd4) ? 3'd4 : feather_log2;
            reach_x     <= 25'(job.tile_x) * 25'sd64 - 25'(pose.ox >>> 8);
            reach_y     <= 25'(job.tile_y) * 25'sd64 - 25'(pose.oy >>> 8);
            blend_dx0   <= (32'(job.tile_x) <<< 14) - pose.ox;
            blend_dy0   <= (32'(job.tile_y) <<< 14) - pose.oy;
            state       <= P_CHECK;
          end

          P_CHECK: begin
            job_blend <= !job.finish && job_match && near;
            state     <= P_HEAD;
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

  // OLD WORD QUEUE
  // The old words of the tile are read ahead in raster order. A beat of samples
  // touches at most the head word and the one after it.
  logic [63:0] old_word [QUEUE_SIZE];
  logic [QUEUE_SIZE-1:0] old_valid;
  logic [1:0]  old_head;
  logic [1:0]  old_tail;
  logic [2:0]  old_reserved;
  logic [8:0]  head_word;
  logic        prefetch_want;
  logic        head_pop;

  assign queue_primed  = old_valid[0] && old_valid[1];
  assign prefetch_want = (state == P_PRIME || state == P_BLEND) && !prefetch_index[9]
                         && (old_reserved < 3'(QUEUE_SIZE));

  // SAMPLE PIPELINE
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

  // Stage 1: value, weight and old pixel
  logic                  s1_valid;
  logic [LANES-1:0]      s1_en;
  logic [LANES-1:0]      s1_in_window;
  logic [LANES-1:0][8:0] s1_value;
  logic [LANES-1:0][4:0] s1_weight;
  logic [LANES-1:0][7:0] s1_old;
  logic [LANES-1:0][8:0] s1_word;
  logic [LANES-1:0][2:0] s1_byte;

  logic [LANES-1:0][8:0] lane_word;
  logic [LANES-1:0][2:0] lane_byte;
  logic [LANES-1:0][1:0] lane_entry;
  logic [LANES-1:0][8:0] lane_value;
  logic [LANES-1:0][4:0] lane_weight;
  logic [LANES-1:0][7:0] lane_old;
  logic [LANES-1:0]      lane_closes_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] edge_x;
      logic [5:0] edge_y;
      logic [6:0] border;

      lane_word[lane]  = {s0_lane[lane].y, s0_lane[lane].x[5:3]};
      lane_byte[lane]  = s0_lane[lane].x[2:0];
      lane_entry[lane] = old_head + {1'b0, lane_word[lane] != head_word};
      lane_old[lane]   = old_word[lane_entry[lane]][8 * lane_byte[lane] +: 8];

      lane_value[lane] = 9'(({1'b0, s0_lane[lane].s} + 13'd8) >> 4);

      edge_x = (s0_lane[lane].ix < 7'd126 - s0_lane[lane].ix)
               ? s0_lane[lane].ix : 7'd126 - s0_lane[lane].ix;
      edge_y = (s0_lane[lane].iy < 6'd62 - s0_lane[lane].iy)
               ? s0_lane[lane].iy : 6'd62 - s0_lane[lane].iy;
      border            = (edge_x < {1'b0, edge_y}) ? edge_x : {1'b0, edge_y};
      lane_weight[lane] = (border > {2'b00, feather_full}) ? feather_full : border[4:0];

      lane_closes_head[lane] = s0_lane[lane].en && lane_word[lane] == head_word
                               && lane_byte[lane] == 3'd7;
    end
  end

  assign head_pop = sample_use && (|lane_closes_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_en        <= '0;
      s1_in_window <= '0;
      s1_value     <= '0;
      s1_weight    <= '0;
      s1_old       <= '0;
      s1_word      <= '0;
      s1_byte      <= '0;
    end else begin
      s1_valid <= sample_use;
      if (sample_use) begin
        for (int lane = 0; lane < LANES; lane++) begin
          s1_en[lane]        <= s0_lane[lane].en;
          s1_in_window[lane] <= s0_lane[lane].in_window;
          s1_value[lane]     <= lane_value[lane];
          s1_weight[lane]    <= lane_weight[lane];
          s1_old[lane]       <= lane_old[lane];
          s1_word[lane]      <= lane_word[lane];
          s1_byte[lane]      <= lane_byte[lane];
        end
      end
    end
  end

  // Stage 2: difference to the old pixel
  logic                  s2_valid;
  logic [LANES-1:0]      s2_en;
  logic [LANES-1:0]      s2_in_window;
  logic [LANES-1:0][8:0] s2_value;
  logic [LANES-1:0][7:0] s2_old;
  logic [LANES-1:0][9:0] s2_difference;
  logic [LANES-1:0][4:0] s2_weight;
  logic [LANES-1:0][8:0] s2_word;
  logic [LANES-1:0][2:0] s2_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_en         <= '0;
      s2_in_window  <= '0;
      s2_value      <= '0;
      s2_old        <= '0;
      s2_difference <= '0;
      s2_weight     <= '0;
      s2_word       <= '0;
      s2_byte       <= '0;
    end else begin
      s2_valid <= s1_valid && !abort;
      if (s1_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          s2_difference[lane] <= {1'b0, s1_value[lane]} - {2'b00, s1_old[lane]};
        end
        s2_en        <= s1_en;
        s2_in_window <= s1_in_window;
        s2_value     <= s1_value;
        s2_old       <= s1_old;
        s2_weight    <= s1_weight;
        s2_word      <= s1_word;
        s2_byte      <= s1_byte;
      end
    end
  end

  // Stage 3: weighted step, out = p + (((v - p) * w + F / 2) >> f)
  logic                   s3_valid;
  logic [LANES-1:0]       s3_en;
  logic [LANES-1:0]       s3_in_window;
  logic [LANES-1:0][8:0]  s3_value;
  logic [LANES-1:0][7:0]  s3_old;
  logic [LANES-1:0][14:0] s3_step;
  logic [LANES-1:0][8:0]  s3_word;
  logic [LANES-1:0][2:0]  s3_byte;
  logic [LANES-1:0][14:0] lane_step;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [14:0] rounded;

      rounded = 15'(signed'(s2_difference[lane])) * signed'({10'd0, s2_weight[lane]})
                + signed'({11'd0, feather_full[4:1]});
      lane_step[lane] = rounded >>> job_feather;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_en        <= '0;
      s3_in_window <= '0;
      s3_value     <= '0;
      s3_old       <= '0;
      s3_step      <= '0;
      s3_word      <= '0;
      s3_byte      <= '0;
    end else begin
      s3_valid <= s2_valid && !abort;
      if (s2_valid) begin
        s3_en        <= s2_en;
        s3_in_window <= s2_in_window;
        s3_value     <= s2_value;
        s3_old       <= s2_old;
        s3_step      <= lane_step;
        s3_word      <= s2_word;
        s3_byte      <= s2_byte;
      end
    end
  end

  // Stage 4: old pixel plus step, clamp and word assembly
  logic [LANES-1:0][7:0] lane_out;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [14:0] blended;
      logic [8:0]         chosen;

      blended = signed'(s3_step[lane]) + signed'({7'd0, s3_old[lane]});
      if (s3_old[lane] == 8'd0) begin
        chosen = s3_value[lane];
      end else if (blended < 15'sd0) begin
        chosen = 9'd0;
      end else if (blended > 15'sd255) begin
        chosen = 9'd255;
      end else begin
        chosen = blended[8:0];
      end

      if (!s3_in_window[lane]) begin
        lane_out[lane] = s3_old[lane];
      end else if (chosen == 9'd0) begin
        lane_out[lane] = 8'd1;
      end else if (chosen > 9'd255) begin
        lane_out[lane] = 8'd255;
      end else begin
        lane_out[lane] = chosen[7:0];
      end
    end
  end

  logic [8:0]  assembly_word;
  logic [63:0] assembly_now;
  logic [63:0] assembly_next;
  logic [63:0] merged_now;
  logic [63:0] merged_next;
  logic        word_complete;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  always_comb begin
    merged_now    = assembly_now;
    merged_next   = assembly_next;
    word_complete = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s3_valid && s3_en[lane]) begin
        // Bytes are written by constant selects, because the Yosys SystemVerilog
        // reader maps a variable part-select on the left to byte 0 alone.
        for (int b = 0; b < 8; b++) begin
          if (s3_byte[lane] == 3'(b)) begin
            if (s3_word[lane] == assembly_word) begin
              merged_now[8 * b +: 8] = lane_out[lane];
            end else begin
              merged_next[8 * b +: 8] = lane_out[lane];
            end
          end
        end
        if (s3_word[lane] == assembly_word && s3_byte[lane] == 3'd7) begin
          word_complete = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_word <= 9'd0;
      assembly_now  <= '0;
      assembly_next <= '0;
      write_valid   <= 1'b0;
      write_address <= 9'd0;
      write_data    <= '0;
    end else begin
      write_valid <= word_complete && !abort;
      if (state == P_LOAD) begin
        assembly_word <= 9'd0;
      end else if (word_complete) begin
        write_address <= assembly_word;
        write_data    <= merged_now;
        assembly_now  <= merged_next;
        assembly_word <= assembly_word + 9'd1;
      end else if (s3_valid) begin
        assembly_now  <= merged_now;
        assembly_next <= merged_next;
      end
    end
  end

  // BANK ACCESS
  // Write-back of blended words comes first because samples can't be held back,
  // then the read-ahead of old words, then reads for the output.
  logic       send_want;
  logic       prefetch_issue;
  logic       send_issue;
  logic       proc_en;
  logic [8:0] proc_address;
  logic [2:0] send_pending;        // send reads in flight
  logic [2:0] read_valid;          // read tags, one stage per cycle of latency
  logic [2:0] read_send;
  logic [2:0] read_last;
  logic [2:0] read_bank;
  logic [2:0][1:0] read_entry;

  assign send_want = (state == P_PASS || state == P_BLEND) && !abort && !send_index[9]
                     && (state == P_PASS || send_index < write_count)
                     && (send_count + send_pending < 3'(QUEUE_SIZE));

  assign prefetch_issue  = prefetch_want && !abort && !write_valid;
  assign send_issue      = send_want && !write_valid && !prefetch_want;
  assign proc_en         = write_valid || prefetch_issue || send_issue;
  assign proc_address    = write_valid ? write_address
                         : prefetch_issue ? prefetch_index[8:0] : send_index[8:0];
  assign reads_in_flight = |read_valid;
  assign send_pending    = 3'(read_valid[0] && read_send[0]) + 3'(read_valid[1] && read_send[1])
                           + 3'(read_valid[2] && read_send[2]);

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
            bank_wdata[bank] <= write_data;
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

  // Read tags: issue, macro edge, read register, then the data are taken here
  logic [63:0] read_data;

  assign read_data = bank_rdata[read_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_send  <= '0;
      read_last  <= '0;
      read_bank  <= '0;
      read_entry <= '0;
    end else if (abort) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], prefetch_issue || send_issue};
      read_send  <= {read_send[1:0], send_issue};
      read_last  <= {read_last[1:0], send_index[8:0] == 9'd511};
      read_bank  <= {read_bank[1:0], proc_slot};
      read_entry <= {read_entry[1:0], old_tail};
    end
  end

  // Counters of the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index     <= 10'd0;
      write_count    <= 10'd0;
      prefetch_index <= 10'd0;
    end else if (state == P_LOAD) begin
      send_index     <= 10'd0;
      write_count    <= 10'd0;
      prefetch_index <= 10'd0;
    end else begin
      if (send_issue) begin
        send_index <= send_index + 10'd1;
      end
      if (write_valid) begin
        write_count <= write_count + 10'd1;
      end
      if (prefetch_issue) begin
        prefetch_index <= prefetch_index + 10'd1;
      end
    end
  end

  // Old word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid    <= '0;
      old_head     <= 2'd0;
      old_tail     <= 2'd0;
      old_reserved <= 3'd0;
      head_word    <= 9'd0;
    end else if (abort || state == P_LOAD) begin
      old_valid    <= '0;
      old_head     <= 2'd0;
      old_tail     <= 2'd0;
      old_reserved <= 3'd0;
      head_word    <= 9'd0;
    end else begin
      if (prefetch_issue) begin
        old_tail <= old_tail + 2'd1;
      end
      old_reserved <= old_reserved + 3'(prefetch_issue) - 3'(head_pop);
      if (read_valid[2] && !read_send[2]) begin
        old_valid[read_entry[2]] <= 1'b1;
      end
      if (head_pop) begin
        old_valid[old_head] <= 1'b0;
        old_head            <= old_head + 2'd1;
        head_word           <= head_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2] && !read_send[2]) begin
      old_word[read_entry[2]] <= read_data;
    end
  end

  // OUTPUT QUEUE
  logic [65:0] send_beat [QUEUE_SIZE];
  logic [1:0]  send_head;
  logic [1:0]  send_tail;
  logic        send_push;
  logic        send_pop;
  logic [65:0] send_in;

  assign send_push = header_push || (read_valid[2] && read_send[2] && !abort);
  assign send_pop  = tt_valid && tt_ready;
  assign send_in   = header_push ? {job.finish, 1'b1, 15'd0, job} : {read_last[2], 1'b0, read_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_head  <= 2'd0;
      send_tail  <= 2'd0;
      send_count <= 3'd0;
    end else if (abort) begin
      send_head  <= 2'd0;
      send_tail  <= 2'd0;
      send_count <= 3'd0;
    end else begin
      if (send_push) begin
        send_tail <= send_tail + 2'd1;
      end
      if (send_pop) begin
        send_head <= send_head + 2'd1;
      end
      send_count <= send_count + 3'(send_push) - 3'(send_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (send_push) begin
      send_beat[send_tail] <= send_in;
    end
  end

  assign tt_valid = (send_count != 3'd0);
  assign tt_last  = send_beat[send_head][65];
  assign tt_user  = send_beat[send_head][64];
  assign tt_data  = send_beat[send_head][63:0];

  // IDLE
  assign idle = (state == P_IDLE) && !fill_busy && (slot_full == 2'b00) && !tr_valid
                && !abort && (send_count == 3'd0) && !tile_in_flight && !fab_reset_seen
                && !(ended && !blend_active) && !s0_valid && !s1_valid && !s2_valid && !s3_valid
                && !write_valid && !reads_in_flight && (bank_en == 2'b00)
                && !blend_start && !blend_end;

  // CHECKS
  // The two sides never address one bank in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(proc_en && take_data && proc_slot == fill_slot));

  // Samples arrive in raster order, so the old words they need are present.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_checks
    assert property (@(posedge clk) disable iff (!rst_n)
      !(sample_use && s0_lane[lane].en) || old_valid[lane_entry[lane]]);
    assert property (@(posedge clk) disable iff (!rst_n)
      !(sample_use && s0_lane[lane].en)
      || (lane_word[lane] == head_word) || (lane_word[lane] == head_word + 9'd1));
  end

endmodule
