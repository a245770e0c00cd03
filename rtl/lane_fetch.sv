// Bank fetch: gathers every lane's reference and current-image taps from the frame banks.
module lane_fetch
  import efov_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ref_set,
  input  logic                    blend_set,

  input  logic                    pt_valid,
  output logic                    pt_ready,
  input  logic                    pt_blend,
  input  logic [1:0]              pt_level,
  input  logic                    pt_last,
  input  lane_point_t [LANES-1:0] pt,

  output logic [7:0]              lf_en,
  output logic [7:0]              lf_en_next,      // banks lf_en may select in the next cycle
  output logic [7:0][8:0]         lf_addr,
  input  logic [7:0][63:0]        lf_rdata,

  output logic                    li_valid,
  output logic                    li_blend,
  output logic [1:0]              li_level,
  output logic                    li_last,
  output lane_input_t [LANES-1:0] li,

  output logic                    first_read,
  output logic                    last_read
);

  localparam int ENTRIES = 6;                // words held per current-image bank
  localparam int DEPTH = 3;                  // words held per reference row stream
  localparam int MARK_DELAY = 16;            // delay of the read markers
  localparam int START_BEATS = 5;            // row-start prefetch opens this many beats before the row end
  localparam int CANDIDATES = 2 * LANES + 7;   // demand words, then prefetches

  // SAMPLE OF ONE LANE IN THE HEAD
  typedef struct packed {
    logic       en;
    logic       in_window;
    logic [6:0] ix;
    logic [5:0] iy;
    logic [7:0] fx;
    logic [7:0] fy;
    logic [6:0] x;
    logic [5:0] y;
  } sample_t;

  // Bank address of a word, from the row pair (row / 2) and the word in the row.
  function automatic logic [8:0] bank_address(logic [1:0] level, logic [4:0] pair, logic [3:0] word);
    case (level)
      LEVEL_QUARTER: return {4'b0100, pair[2:0], word[1:0]};
      LEVEL_HALF:    return {2'b00, pair[3:0], word[2:0]};
      default:       return {pair, word};
    endcase
  endfunction

  // PASS STATE
  logic       pass_active;
  logic       pass_blend;
  logic [1:0] pass_level;
  logic       pass_ref_set;
  logic       pass_cur_set;
  logic [6:0] last_column;                   // window W - 1
  logic [5:0] last_row;                      // window H - 1
  logic [5:0] beat_rows;                     // beat rows, less one
  logic [3:0] last_word;
  logic [2:0] word_shift;                    // log2 of the words per row

  logic       accept;
  logic       pass_start;
  logic       emit;
  logic       head_valid;
  logic       head_last;

  assign pass_start = accept && (!pass_active || (emit && head_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_blend <= 1'b0;
      pass_level <= '0;
      pass_ref_set <= 1'b0;
      pass_cur_set <= 1'b0;
      last_column <= '0;
      last_row <= '0;
      beat_rows <= '0;
      last_word <= '0;
      word_shift <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_blend <= pt_blend;
        pass_level <= pt_blend ? LEVEL_FULL : pt_level;
        pass_ref_set <= ref_set;
        pass_cur_set <= pt_blend ? blend_set : ~ref_set;
        case (pt_blend ? LEVEL_FULL : pt_level)
          LEVEL_QUARTER: begin
            last_column <= 7'd31;
            last_row <= 6'd15;
            last_word <= 4'd3;
            word_shift <= 3'd2;
          end
          LEVEL_HALF: begin
            last_column <= 7'd63;
            last_row <= 6'd31;
            last_word <= 4'd7;
            word_shift <= 3'd3;
          end
          default: begin
            last_column <= 7'd127;
            last_row <= 6'd63;
            last_word <= 4'd15;
            word_shift <= 3'd4;
          end
        endcase
        beat_rows <= pt_blend ? 6'd63 : (pt_level == LEVEL_QUARTER) ? 6'd15 : (pt_level == LEVEL_HALF) ? 6'd31 : 6'd63;
      end else if (emit && head_last) begin
        pass_active <= 1'b0;
      end
    end
  end

  // ACCEPT AND SPLIT
  // The integer part is tested on the full coordinate, so a coordinate far
  // outside the window can never alias back into it.
  logic [6:0]              accept_last_column;
  logic [5:0]              accept_last_row;
  sample_t [LANES-1:0]     split;
  logic                    accept_right;
  logic                    accept_down;

  assign pt_ready = !head_valid || emit;
  assign accept = pt_valid && pt_ready;
  assign accept_last_column = (pt_blend || pt_level == LEVEL_FULL) ? 7'd127 : (pt_level == LEVEL_HALF) ? 7'd63 : 7'd31;
  assign accept_last_row = (pt_blend || pt_level == LEVEL_FULL) ? 6'd63 : (pt_level == LEVEL_HALF) ? 6'd31 : 6'd15;

  logic signed [17:0]      limit_x;
  logic signed [17:0]      limit_y;

  assign limit_x = {11'd0, accept_last_column};
  assign limit_y = {12'd0, accept_last_row};

  for (genvar k = 0; k < LANES; k++) begin : g_split
    logic signed [17:0] whole_x;
    logic signed [17:0] whole_y;

    assign whole_x = 18'(pt[k].qx >>> 14);
    assign whole_y = 18'(pt[k].qy >>> 14);
    assign split[k].en = pt[k].en;
    assign split[k].in_window = pt[k].en && (whole_x >= 18'sd0) && (whole_x < limit_x) &&
                                (whole_y >= 18'sd0) && (whole_y < limit_y);
    assign split[k].ix = whole_x[6:0];
    assign split[k].iy = whole_y[5:0];
    assign split[k].fx = pt[k].qx[13:6];
    assign split[k].fy = pt[k].qy[13:6];
    assign split[k].x = pt[k].x;
    assign split[k].y = pt[k].y;
  end

  // The leading lane steers the prefetch even outside the window, so its
  // position is kept to a few words beyond the border.
  logic signed [17:0]      lead_whole_x;
  logic signed [17:0]      lead_whole_y;
  logic signed [8:0]       accept_lead_column;
  logic signed [7:0]       accept_lead_row;

  assign lead_whole_x = 18'(pt[LANES-1].qx >>> 14);
  assign lead_whole_y = 18'(pt[LANES-1].qy >>> 14);
  assign accept_lead_column = (lead_whole_x < -18'sd16) ? -9'sd16 : (lead_whole_x > 18'sd143) ? 9'sd143 : 9'(lead_whole_x);
  assign accept_lead_row = (lead_whole_y < -18'sd8) ? -8'sd8 : (lead_whole_y > 18'sd71) ? 8'sd71 : 8'(lead_whole_y);

  // Direction of travel, from the lane spread or, with one lane, from the beat before.
  if (LANES > 1) begin : g_spread
    assign accept_right = pt[LANES-1].qx >= pt[0].qx;
    assign accept_down = pt[LANES-1].qy >= pt[0].qy;
  end else begin : g_single
    logic signed [31:0] previous_x;
    logic signed [31:0] previous_y;

    assign accept_right = pt[0].qx >= previous_x;
    assign accept_down = pt[0].qy >= previous_y;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_x <= '0;
        previous_y <= '0;
      end else if (accept) begin
        previous_x <= pt[0].qx;
        previous_y <= pt[0].qy;
      end
    end
  end

  // HEAD BEAT
  sample_t [LANES-1:0] head;
  logic [LANES-1:0]    captured;
  logic [LANES-1:0]    lane_done;
  logic                head_blend;

  assign emit = head_valid && (&lane_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_blend <= 1'b0;
      head <= '0;
      captured <= '0;
    end else begin
      if (accept) begin
        head_valid <= 1'b1;
        head_last <= pt_last;
        head_blend <= pt_blend;
        head <= split;
        captured <= '0;
      end else if (emit) begin
        head_valid <= 1'b0;
        captured <= '0;
      end else if (head_valid) begin
        captured <= lane_done;
      end
    end
  end

  // HEAD GEOMETRY
  logic [6:0] head_x0;
  logic [6:0] head_x_last;
  logic [5:0] head_y;

  assign head_x0 = head[0].x;
  assign head_y = head[0].y;

  always_comb begin
    head_x_last = head[0].x;
    for (int k = 1; k < LANES; k++) begin
      if (head[k].en) begin
        head_x_last = head[k].x;
      end
    end
  end

  // REFERENCE ROW STREAMS
  // Stream 0 reads the centre row y, stream 1 the row above and stream 2 the row
  // below, each with border replication. A stream walks the words of its rows in
  // beat order and holds up to three of them. At two lanes the centre row pops and
  // refills a word every four beats, and the outer rows share the other bank.
  localparam int STREAMS = 3;

  logic [3:0]                centre_low_word;
  logic [3:0]                centre_high_word;
  logic [3:0]                outer_low_word;
  logic [3:0]                outer_high_word;
  logic [6:0]                centre_low_column;
  logic [6:0]                centre_high_column;
  logic [10:0]               row_index;
  logic [10:0]               end_index;
  logic                      reference_wanted;

  assign reference_wanted = head_valid && !head_blend;
  assign centre_low_column = (head_x0 == 7'd0) ? 7'd0 : head_x0 - 7'd1;
  assign centre_high_column = (head_x_last >= last_column) ? last_column : head_x_last + 7'd1;
  assign centre_low_word = 4'(centre_low_column >> 3);
  assign centre_high_word = 4'(centre_high_column >> 3);
  assign outer_low_word = 4'(head_x0 >> 3);
  assign outer_high_word = 4'(head_x_last >> 3);
  assign row_index = 11'(head_y) << word_shift;
  assign end_index = (11'(beat_rows) + 11'd1) << word_shift;

  logic [STREAMS-1:0]        stream_wants;
  logic [STREAMS-1:0]        stream_parity;
  logic [STREAMS-1:0][8:0]   stream_address;
  logic [3:0][10:0]          stream_fetch;          // entry 3 is unused
  logic [STREAMS-1:0]        stream_grant;
  logic [STREAMS-1:0]        stream_ok;
  logic [STREAMS-1:0][127:0] stream_window;

  logic [1:0]                ref_issue;
  logic [1:0][1:0]           ref_stream;
  logic [1:0][8:0]           ref_address;
  logic [1:0]                ref_stage1;
  logic [1:0][1:0]           ref_stage1_stream;
  logic [1:0][10:0]          ref_stage1_index;
  logic [1:0]                ref_stage2;
  logic [1:0][1:0]           ref_stage2_stream;
  logic [1:0][10:0]          ref_stage2_index;
  logic [1:0][63:0]          ref_data;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [10:0]          head_index;            // beat-order index of word 0
    logic [10:0]          fetch_index;
    logic [1:0]           count;                 // words fetched and not yet popped
    logic [DEPTH-1:0]     valid;
    logic [DEPTH-1:0]     valid_next;
    logic [DEPTH-1:0][63:0] word;
    logic [DEPTH-1:0][63:0] word_next;
    logic [10:0]          need_low;
    logic [10:0]          need_high;
    logic [5:0]           fetch_beat_row;
    logic [5:0]           fetch_row;
    logic [3:0]           fetch_word;
    logic                 pop;

    assign need_low = row_index + 11'((s == 0) ? centre_low_word : outer_low_word);
    assign need_high = row_index + 11'((s == 0) ? centre_high_word : outer_high_word);
    assign fetch_beat_row = 6'(fetch_index >> word_shift);
    assign fetch_word = 4'(fetch_index) & last_word;

    if (s == 0) begin : g_centre
      assign fetch_row = fetch_beat_row;
    end else if (s == 1) begin : g_above
      assign fetch_row = (fetch_beat_row == 6'd0) ? 6'd0 : fetch_beat_row - 6'd1;
    end else begin : g_below
      assign fetch_row = (fetch_beat_row == last_row) ? last_row : fetch_beat_row + 6'd1;
    end

    assign stream_wants[s] = pass_active && !pass_blend && (count != 2'(DEPTH)) && (fetch_index != end_index);
    assign stream_parity[s] = fetch_row[0];
    assign stream_address[s] = bank_address(pass_level, fetch_row[5:1], fetch_word);
    assign stream_fetch[s] = fetch_index;

    // The taps may lie one word past the head of the stream for the cycle in
    // which it pops, so the window is taken from words 1 and 2 then.
    assign pop = reference_wanted && (count != 2'd0) && (head_index < need_low);
    assign stream_ok[s] = (need_low == head_index) ? valid[0] && ((need_high == need_low) || valid[1]) :
                          (need_low == head_index + 11'd1) ? valid[1] && ((need_high == need_low) || valid[2]) :
                          1'b0;
    assign stream_window[s] = (need_low == head_index) ? {word[1], word[0]} : {word[2], word[1]};

    always_comb begin
      for (int d = 0; d < DEPTH; d++) begin
        if (pop) begin
          word_next[d] = (d == DEPTH - 1) ? word[d] : word[d + 1];
          valid_next[d] = (d == DEPTH - 1) ? 1'b0 : valid[d + 1];
        end else begin
          word_next[d] = word[d];
          valid_next[d] = valid[d];
        end
      end
      for (int q = 0; q < 2; q++) begin
        if (ref_stage2[q] && (ref_stage2_stream[q] == 2'(s))) begin
          for (int d = 0; d < DEPTH; d++) begin
            if (ref_stage2_index[q] - head_index - 11'(pop) == 11'(d)) begin
              word_next[d] = ref_data[q];
              valid_next[d] = 1'b1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_index <= '0;
        fetch_index <= '0;
        count <= '0;
        valid <= '0;
        word <= '0;
      end else if (pass_start) begin
        head_index <= '0;
        fetch_index <= '0;
        count <= '0;
        valid <= '0;
      end else begin
        if (stream_grant[s]) begin
          fetch_index <= fetch_index + 11'd1;
        end
        if (pop) begin
          head_index <= head_index + 11'd1;
        end
        count <= count + 2'(stream_grant[s]) - 2'(pop);
        valid <= valid_next;
        word <= word_next;
      end
    end
  end

  assign stream_fetch[3] = '0;

  // One read a bank and cycle, the centre row first.
  always_comb begin
    stream_grant = '0;
    ref_issue = '0;
    ref_stream = '0;
    ref_address = '0;
    for (int q = 0; q < 2; q++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (!ref_issue[q] && stream_wants[s] && (stream_parity[s] == 1'(q))) begin
          ref_issue[q] = 1'b1;
          ref_stream[q] = 2'(s);
          ref_address[q] = stream_address[s];
          stream_grant[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_stage1 <= '0;
      ref_stage1_stream <= '0;
      ref_stage1_index <= '0;
      ref_stage2 <= '0;
      ref_stage2_stream <= '0;
      ref_stage2_index <= '0;
    end else begin
      ref_stage1 <= pass_start ? 2'b00 : ref_issue;
      ref_stage2 <= pass_start ? 2'b00 : ref_stage1;
      for (int q = 0; q < 2; q++) begin
        if (ref_issue[q]) begin
          ref_stage1_stream[q] <= ref_stream[q];
          ref_stage1_index[q] <= stream_fetch[ref_stream[q]];
        end
        if (ref_stage1[q]) begin
          ref_stage2_stream[q] <= ref_stage1_stream[q];
          ref_stage2_index[q] <= ref_stage1_index[q];
        end
      end
    end
  end

  // ROW START PREDICTION
  // Row starts step by a constant vector, so the start of the next row is twice
  // the current start less the previous one. It is fetched near the end of a row.
  logic signed [31:0] start_x [2];
  logic signed [31:0] start_y [2];
  logic [1:0]         starts_seen;
  logic signed [31:0] predict_x;
  logic signed [31:0] predict_y;
  logic               predict_valid;
  logic signed [8:0]  predict_column;
  logic signed [7:0]  predict_row;
  logic signed [17:0] predict_whole_x;
  logic signed [17:0] predict_whole_y;

  assign predict_x = (start_x[1] <<< 1) - start_x[0];
  assign predict_y = (start_y[1] <<< 1) - start_y[0];
  assign predict_whole_x = 18'(predict_x >>> 14);
  assign predict_whole_y = 18'(predict_y >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x[0] <= '0;
      start_x[1] <= '0;
      start_y[0] <= '0;
      start_y[1] <= '0;
      starts_seen <= '0;
      predict_valid <= 1'b0;
      predict_column <= '0;
      predict_row <= '0;
    end else begin
      if (accept && (pt[0].x == 7'd0)) begin
        start_x[0] <= start_x[1];
        start_y[0] <= start_y[1];
        start_x[1] <= pt[0].qx;
        start_y[1] <= pt[0].qy;
        starts_seen <= pass_start ? 2'd1 : (starts_seen == 2'd2) ? 2'd2 : starts_seen + 2'd1;
      end else if (pass_start) begin
        starts_seen <= '0;
      end
      predict_valid <= (starts_seen == 2'd2) && (predict_whole_x >= -18'sd8) && (predict_whole_x <= 18'sd135) &&
                       (predict_whole_y >= -18'sd2) && (predict_whole_y <= 18'sd65);
      predict_column <= 9'(predict_whole_x);
      predict_row <= 8'(predict_whole_y);
    end
  end

  // CURRENT-IMAGE WORDS
  // Each bank of the current image keeps six tagged words. A read goes to the
  // first word the head lacks, else to a prefetch: the next word along the
  // leading lane's row, the next row of the bank in the direction of travel,
  // then the start of the next row. A word the head needs, or one still in
  // flight, is never replaced.
  localparam int LEAD = LANES - 1;
  localparam int PREFETCHES = 7;

  // CANDIDATE ADDRESSES
  // Every address a beat may ask for is formed as the beat is accepted, so the
  // bank ports are driven from registers through the tag compares and one
  // selection only.
  logic [1:0]                      accept_level;
  logic [3:0]                      accept_last_word;
  logic [6:0]                      accept_beat_columns;
  logic [5:0]                      accept_beat_rows;
  logic signed [7:0]               accept_row_limit;
  logic signed [8:0]               accept_word_limit;
  logic signed [8:0]               accept_word_low;
  logic signed [8:0]               accept_word_high;
  logic signed [8:0]               accept_ahead_word;
  logic signed [8:0]               accept_level_word;
  logic signed [8:0]               accept_level_next;
  logic                            accept_start_open;
  logic signed [8:0]               start_word;
  logic [1:0][LANES-1:0][8:0]      accept_low_address;
  logic [1:0][LANES-1:0][8:0]      accept_high_address;
  logic [1:0][PREFETCHES-1:0][8:0] accept_prefetch_address;
  logic [1:0][PREFETCHES-1:0]      accept_prefetch_on;
  logic [1:0][LANES-1:0][8:0]      head_low_address;
  logic [1:0][LANES-1:0][8:0]      head_high_address;
  logic [1:0][PREFETCHES-1:0][8:0] head_prefetch_address;
  logic [1:0][PREFETCHES-1:0]      head_prefetch_on;

  assign accept_level = (pt_blend || pt_level == LEVEL_FULL) ? LEVEL_FULL : pt_level;
  assign accept_last_word = (accept_level == LEVEL_QUARTER) ? 4'd3 : (accept_level == LEVEL_HALF) ? 4'd7 : 4'd15;
  assign accept_beat_columns = pt_blend ? 7'd63 : accept_last_column;
  assign accept_beat_rows = pt_blend ? 6'd63 : accept_last_row;
  assign accept_row_limit = {2'b00, accept_last_row};
  assign accept_word_limit = {5'b00000, accept_last_word};
  assign accept_word_low = accept_lead_column >>> 3;
  assign accept_word_high = (accept_lead_column + 9'sd1) >>> 3;
  assign accept_ahead_word = accept_right ? accept_word_high + 9'sd1 : accept_word_low - 9'sd1;
  assign accept_level_word = accept_right ? accept_word_high : accept_word_low;
  assign accept_level_next = accept_right ? accept_level_word + 9'sd1 : accept_level_word - 9'sd1;
  assign accept_start_open = predict_valid && (8'(pt[0].x) + 8'(START_BEATS * LANES) > 8'(accept_beat_columns)) &&
                             (pt[0].y != accept_beat_rows);
  assign start_word = predict_column >>> 3;

  for (genvar b = 0; b < 2; b++) begin : g_address
    logic signed [7:0] lead_row;
    logic signed [7:0] ahead_row;
    logic signed [7:0] start_row;
    logic signed [7:0] start_ahead_row;
    logic signed [7:0] prefetch_row [PREFETCHES];
    logic signed [8:0] prefetch_word [PREFETCHES];
    logic              prefetch_base [PREFETCHES];

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [4:0] pair;

      assign pair = 5'(((split[k].iy[0] == 1'(b)) ? split[k].iy : split[k].iy + 6'd1) >> 1);
      assign accept_low_address[b][k] = bank_address(accept_level, pair, 4'(split[k].ix >> 3));
      assign accept_high_address[b][k] = bank_address(accept_level, pair, 4'((split[k].ix + 7'd1) >> 3));
    end

    assign lead_row = (accept_lead_row[0] == 1'(b)) ? accept_lead_row : accept_lead_row + 8'sd1;
    assign ahead_row = accept_down ? lead_row + 8'sd2 : lead_row - 8'sd2;
    assign start_row = (predict_row[0] == 1'(b)) ? predict_row : predict_row + 8'sd1;
    assign start_ahead_row = accept_down ? predict_row + 8'sd2 : predict_row - 8'sd1;

    // Next word along the row, next row at the lead and one word on, start of the next row.
    assign prefetch_row[0] = lead_row;
    assign prefetch_word[0] = accept_ahead_word;
    assign prefetch_base[0] = pt[LEAD].en;
    assign prefetch_row[1] = ahead_row;
    assign prefetch_word[1] = accept_level_word;
    assign prefetch_base[1] = pt[LEAD].en;
    assign prefetch_row[2] = ahead_row;
    assign prefetch_word[2] = accept_level_next;
    assign prefetch_base[2] = pt[LEAD].en;
    assign prefetch_row[3] = start_row;
    assign prefetch_word[3] = start_word;
    assign prefetch_base[3] = accept_start_open;
    assign prefetch_row[4] = start_row;
    assign prefetch_word[4] = start_word + 9'sd1;
    assign prefetch_base[4] = accept_start_open;
    assign prefetch_row[5] = start_ahead_row;
    assign prefetch_word[5] = start_word;
    assign prefetch_base[5] = accept_start_open && (start_ahead_row[0] == 1'(b));
    assign prefetch_row[6] = start_ahead_row;
    assign prefetch_word[6] = start_word + 9'sd1;
    assign prefetch_base[6] = accept_start_open && (start_ahead_row[0] == 1'(b));

    for (genvar n = 0; n < PREFETCHES; n++) begin : g_prefetch
      assign accept_prefetch_on[b][n] = prefetch_base[n] && (prefetch_row[n] >= 8'sd0) &&
                                        (prefetch_row[n] <= accept_row_limit) &&
                                        (prefetch_word[n] >= 9'sd0) && (prefetch_word[n] <= accept_word_limit);
      assign accept_prefetch_address[b][n] = bank_address(accept_level, prefetch_row[n][5:1], prefetch_word[n][3:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_low_address <= '0;
      head_high_address <= '0;
      head_prefetch_address <= '0;
      head_prefetch_on <= '0;
    end else if (accept) begin
      head_low_address <= accept_low_address;
      head_high_address <= accept_high_address;
      head_prefetch_address <= accept_prefetch_address;
      head_prefetch_on <= accept_prefetch_on;
    end
  end

  logic [LANES-1:0]             lane_active;
  logic [1:0][LANES-1:0]        lane_present;
  logic [1:0][LANES-1:0][7:0]   pixel_low;
  logic [1:0][LANES-1:0][7:0]   pixel_high;
  logic [1:0]                   cache_issue;
  logic [1:0][8:0]              cache_address;
  logic [1:0][63:0]             cache_data;

  for (genvar k = 0; k < LANES; k++) begin : g_need
    assign lane_active[k] = head_valid && head[k].en && head[k].in_window && !captured[k];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [ENTRIES-1:0][8:0]         tag;
    logic [ENTRIES-1:0]              valid;
    logic [ENTRIES-1:0]              pending;
    logic [ENTRIES-1:0][63:0]        data;
    logic [2:0]                      pointer;
    logic [LANES-1:0][ENTRIES-1:0]   low_match;
    logic [LANES-1:0][ENTRIES-1:0]   high_match;
    logic [ENTRIES-1:0]              needed;
    logic [ENTRIES-1:0]              free;
    logic [7:0]                      free_slot;      // entries 6 and 7 are never free
    logic [CANDIDATES-1:0]           candidate_on;
    logic [CANDIDATES-1:0][8:0]      candidate_address;
    logic [CANDIDATES-1:0]           candidate_wanted;
    logic                            victim_found;
    logic [2:0]                      victim;
    logic                            stage1;
    logic [2:0]                      stage1_entry;
    logic                            stage2;
    logic [2:0]                      stage2_entry;

    // NEEDS OF THE HEAD
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [63:0] low_word;
      logic [7:0]  high_byte;
      logic [2:0]  offset;

      for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        assign low_match[k][e] = (tag[e] == head_low_address[b][k]) && (valid[e] || pending[e]);
        assign high_match[k][e] = (tag[e] == head_high_address[b][k]) && (valid[e] || pending[e]);
      end

      assign lane_present[b][k] = |(low_match[k] & valid) && |(high_match[k] & valid);

      always_comb begin
        low_word = '0;
        high_byte = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (low_match[k][e]) begin
            low_word = low_word | data[e];
          end
          if (high_match[k][e]) begin
            high_byte = high_byte | data[e][7:0];
          end
        end
      end

      assign offset = head[k].ix[2:0];
      assign pixel_low[b][k] = low_word[8 * offset +: 8];
      assign pixel_high[b][k] = (offset == 3'd7) ? high_byte : low_word[8 * 3'(offset + 3'd1) +: 8];
    end

    always_comb begin
      needed = '0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_active[k]) begin
          needed = needed | low_match[k] | high_match[k];
        end
      end
    end

    // CANDIDATE WORDS, MOST URGENT FIRST
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        candidate_on[2 * k] = lane_active[k];
        candidate_address[2 * k] = head_low_address[b][k];
        candidate_on[2 * k + 1] = lane_active[k];
        candidate_address[2 * k + 1] = head_high_address[b][k];
      end
      for (int n = 0; n < PREFETCHES; n++) begin
        candidate_on[2 * LANES + n] = head_valid && head_prefetch_on[b][n];
        candidate_address[2 * LANES + n] = head_prefetch_address[b][n];
      end
    end

    for (genvar n = 0; n < CANDIDATES; n++) begin : g_candidate
      logic known;

      always_comb begin
        known = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if ((tag[e] == candidate_address[n]) && (valid[e] || pending[e])) begin
            known = 1'b1;
          end
        end
      end

      assign candidate_wanted[n] = candidate_on[n] && !known;
    end

    // VICTIM, ROUND ROBIN FROM THE POINTER
    assign free = ~pending & ~needed;
    assign free_slot = 8'(free);

    always_comb begin
      victim_found = 1'b0;
      victim = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic [3:0] wide_slot;
        logic [2:0] slot;
        wide_slot = 4'(pointer) + 4'(j);
        slot = (wide_slot >= 4'(ENTRIES)) ? 3'(wide_slot - 4'(ENTRIES)) : 3'(wide_slot);
        if (!victim_found && free_slot[slot]) begin
          victim_found = 1'b1;
          victim = slot;
        end
      end
    end

    always_comb begin
      cache_issue[b] = 1'b0;
      cache_address[b] = '0;
      for (int n = 0; n < CANDIDATES; n++) begin
        if (!cache_issue[b] && candidate_wanted[n]) begin
          cache_issue[b] = 1'b1;
          cache_address[b] = candidate_address[n];
        end
      end
      cache_issue[b] = cache_issue[b] && victim_found && pass_active;
    end

    // ENTRIES AND READS IN FLIGHT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        valid <= '0;
        pending <= '0;
        data <= '0;
        pointer <= '0;
        stage1 <= 1'b0;
        stage1_entry <= '0;
        stage2 <= 1'b0;
        stage2_entry <= '0;
      end else if (pass_start) begin
        valid <= '0;
        pending <= '0;
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= cache_issue[b];
        stage2 <= stage1;
        if (cache_issue[b]) begin
          tag[victim] <= cache_address[b];
          valid[victim] <= 1'b0;
          pending[victim] <= 1'b1;
          pointer <= (victim == 3'(ENTRIES - 1)) ? 3'd0 : victim + 3'd1;
          stage1_entry <= victim;
        end
        if (stage1) begin
          stage2_entry <= stage1_entry;
        end
        if (stage2) begin
          data[stage2_entry] <= cache_data[b];
          valid[stage2_entry] <= 1'b1;
          pending[stage2_entry] <= 1'b0;
        end
      end
    end
  end

  // BANK PORTS
  // The reference and current images lie in different sets, so no bank is
  // claimed by both sides in one cycle.
  logic       level_pyramid;
  logic [1:0] reference_base;
  logic [1:0] current_base;

  assign level_pyramid = (pass_level != LEVEL_FULL);
  assign reference_base = {pass_ref_set, level_pyramid};
  assign current_base = {pass_cur_set, level_pyramid};

  always_comb begin
    lf_en = '0;
    lf_addr = '0;
    for (int q = 0; q < 2; q++) begin
      if (ref_issue[q]) begin
        lf_en[{reference_base, 1'(q)}] = 1'b1;
        lf_addr[{reference_base, 1'(q)}] = ref_address[q];
      end
      if (cache_issue[q]) begin
        lf_en[{current_base, 1'(q)}] = 1'b1;
        lf_addr[{current_base, 1'(q)}] = cache_address[q];
      end
      ref_data[q] = lf_rdata[{reference_base, 1'(q)}];
      cache_data[q] = lf_rdata[{current_base, 1'(q)}];
    end
  end

  // NEXT CYCLE'S BANKS
  // The banks of the pass under way and those of a pass that the offered point
  // may start cover every bank that lf_en can select in the next cycle. They
  // come from registers through a short decode, because the SRAM tap gates load
  // them on their early clock.
  logic       offer_pyramid;
  logic       offer_cur_set;
  logic [7:0] pass_banks;
  logic [7:0] offer_banks;

  assign offer_pyramid = !pt_blend && (pt_level != LEVEL_FULL);
  assign offer_cur_set = pt_blend ? blend_set : ~ref_set;

  always_comb begin
    pass_banks = '0;
    offer_banks = '0;
    for (int q = 0; q < 2; q++) begin
      pass_banks[{current_base, 1'(q)}] = pass_active;
      offer_banks[{offer_cur_set, offer_pyramid, 1'(q)}] = pt_valid;
      if (!pass_blend) begin
        pass_banks[{reference_base, 1'(q)}] = pass_active;
      end
      if (!pt_blend) begin
        offer_banks[{ref_set, offer_pyramid, 1'(q)}] = pt_valid;
      end
    end
  end

  assign lf_en_next = pass_banks | offer_banks;

  // TAPS OF EACH LANE
  logic                       reference_ok;
  lane_input_t [LANES-1:0]    gathered;

  assign reference_ok = head_blend || (&stream_ok);

  for (genvar k = 0; k < LANES; k++) begin : g_taps
    logic [3:0] centre_offset;
    logic [3:0] left_offset;
    logic [3:0] right_offset;
    logic [3:0] outer_offset;
    logic [6:0] left_column;
    logic [6:0] right_column;
    logic       top_bank;
    logic       current_ok;

    assign left_column = (head[k].x == 7'd0) ? 7'd0 : head[k].x - 7'd1;
    assign right_column = (head[k].x >= last_column) ? last_column : head[k].x + 7'd1;
    assign centre_offset = 4'(head[k].x - {centre_low_word, 3'd0});
    assign left_offset = 4'(left_column - {centre_low_word, 3'd0});
    assign right_offset = 4'(right_column - {centre_low_word, 3'd0});
    assign outer_offset = 4'(head[k].x - {outer_low_word, 3'd0});
    assign top_bank = head[k].iy[0];

    assign gathered[k].en = head[k].en;
    assign gathered[k].in_window = head[k].in_window;
    assign gathered[k].t_c = stream_window[0][8 * centre_offset +: 8];
    assign gathered[k].t_xm = stream_window[0][8 * left_offset +: 8];
    assign gathered[k].t_xp = stream_window[0][8 * right_offset +: 8];
    assign gathered[k].t_ym = stream_window[1][8 * outer_offset +: 8];
    assign gathered[k].t_yp = stream_window[2][8 * outer_offset +: 8];
    assign gathered[k].i00 = pixel_low[top_bank][k];
    assign gathered[k].i10 = pixel_high[top_bank][k];
    assign gathered[k].i01 = pixel_low[!top_bank][k];
    assign gathered[k].i11 = pixel_high[!top_bank][k];
    assign gathered[k].fx = head[k].fx;
    assign gathered[k].fy = head[k].fy;
    assign gathered[k].ix = head[k].ix;
    assign gathered[k].iy = head[k].iy;
    assign gathered[k].x = head[k].x;
    assign gathered[k].y = head[k].y;

    assign current_ok = !(head[k].en && head[k].in_window) || (lane_present[0][k] && lane_present[1][k]);
    assign lane_done[k] = captured[k] || (head_valid && reference_ok && current_ok);
  end

  // OUTPUT BEAT
  // A lane whose taps are all present is captured at once, and the beat leaves
  // when the last lane is captured. Lanes far apart at steep poses thereby never
  // need their taps in the window together.
  logic                    li_valid_q;
  logic                    li_blend_q;
  logic [1:0]              li_level_q;
  logic                    li_last_q;
  lane_input_t [LANES-1:0] li_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      li_valid_q <= 1'b0;
      li_blend_q <= 1'b0;
      li_level_q <= '0;
      li_last_q <= 1'b0;
      li_q <= '0;
    end else begin
      li_valid_q <= emit;
      if (emit) begin
        li_blend_q <= head_blend;
        li_level_q <= pass_level;
        li_last_q <= head_last;
      end
      for (int k = 0; k < LANES; k++) begin
        if (head_valid && !captured[k] && lane_done[k]) begin
          li_q[k] <= gathered[k];
        end
      end
    end
  end

  assign li_valid = li_valid_q;
  assign li_blend = li_blend_q;
  assign li_level = li_level_q;
  assign li_last = li_last_q;
  assign li = li_q;

  // READ MARKERS
  // Both markers come exactly MARK_DELAY cycles after the reads they mark. The
  // last read of a pass is only known once its final beat leaves, so the
  // first read is held back by the same amount and the figures stay exact.
  logic                    pass_reads;
  logic                    read_now;
  logic                    first_pending;
  logic [MARK_DELAY-1:0]   first_delay;
  logic [4:0]              since_read;
  logic [4:0]              gap;
  logic                    last_armed;
  logic [4:0]              last_wait;

  assign pass_reads = pass_active && !pass_blend;
  assign read_now = pass_reads && (|lf_en);
  assign gap = read_now ? 5'd0 : (since_read > 5'(MARK_DELAY - 1)) ? 5'(MARK_DELAY - 1) : since_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      first_delay <= '0;
      since_read <= '0;
      last_armed <= 1'b0;
      last_wait <= '0;
    end else begin
      if (pass_start) begin
        first_pending <= !pt_blend;
      end else if (read_now) begin
        first_pending <= 1'b0;
      end
      first_delay <= {first_delay[MARK_DELAY-2:0], read_now && first_pending};

      if (read_now) begin
        since_read <= 5'd1;
      end else if (since_read != 5'd31) begin
        since_read <= since_read + 5'd1;
      end

      if (emit && head_last && !head_blend) begin
        last_armed <= 1'b1;
        last_wait <= 5'(MARK_DELAY - 1) - gap;
      end else if (last_armed && (last_wait == 5'd0)) begin
        last_armed <= 1'b0;
      end else if (last_armed) begin
        last_wait <= last_wait - 5'd1;
      end
    end
  end

  assign first_read = first_delay[MARK_DELAY-1];
  assign last_read = last_armed && (last_wait == 5'd0);

endmodule
