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

  // A beat waits STAGES cycles between acceptance and its output register, which
  // covers a read issued in the cycle of acceptance or the one after it (three
  // cycles to the fetch registers).
  //
  // A slot refilled for an offered beat must not be held by the three beats
  // behind the oldest. In registration (|th| at most 0.125 rad) those and the
  // offered beat are four samples of one row at one lane, or eight at two, which
  // climb less than one row and span at most two words a row, so a bank needs at
  // most four words. Only the first beats of a row, which jump, may wait for a
  // slot. At three lanes one beat can need six new words.
  //
  // The centre stream needs the words of x - 1 to x + LANES. At one lane two
  // words do, because the next word is read as the oldest is dropped, six samples
  // before it is first needed. More lanes leave too little time and need four.
  localparam int STAGES = 4;
  localparam int SLOTS = (LANES <= 2) ? 4 : 8;         // current-image words per bank
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FRESH = 2 * LANES;                    // new words a beat may need per bank
  localparam int DEPTH = (LANES == 1) ? 2 : 4;         // words per reference row stream
  localparam int DEPTH_BITS = $clog2(DEPTH);
  localparam int PORTS = (LANES <= 2) ? 1 : 2;         // reference reads a cycle
  localparam int MARK_DELAY = 16;                      // delay of the read markers

  // SAMPLE OF ONE LANE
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

  // Ring slots of a lane's two current-image words in one bank.
  typedef struct packed {
    logic [SLOT_BITS-1:0] low;
    logic [SLOT_BITS-1:0] high;
  } slots_t;

  typedef struct packed {
    logic                    last;
    sample_t [LANES-1:0]     sample;
    slots_t [1:0][LANES-1:0] slot;                    // bank, lane
  } beat_t;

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
  logic       last_taken;                    // the pass's last beat is accepted
  logic [6:0] last_column;                   // window W - 1
  logic [5:0] last_row;                      // window H - 1
  logic [3:0] last_word;

  logic       accept;
  logic       pass_start;
  logic       pass_end;
  logic       emit;
  logic       advance;
  logic [1:0] accept_level;

  assign pass_start = accept && !pass_active;
  assign accept_level = (pt_blend || pt_level == LEVEL_FULL) ? LEVEL_FULL : pt_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_blend <= 1'b0;
      pass_level <= '0;
      pass_ref_set <= 1'b0;
      pass_cur_set <= 1'b0;
      last_taken <= 1'b0;
      last_column <= '0;
      last_row <= '0;
      last_word <= '0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_blend <= pt_blend;
        pass_level <= accept_level;
        pass_ref_set <= ref_set;
        pass_cur_set <= pt_blend ? blend_set : ~ref_set;
        case (accept_level)
          LEVEL_QUARTER: begin
            last_column <= 7'd31;
            last_row <= 6'd15;
            last_word <= 4'd3;
          end
          LEVEL_HALF: begin
            last_column <= 7'd63;
            last_row <= 6'd31;
            last_word <= 4'd7;
          end
          default: begin
            last_column <= 7'd127;
            last_row <= 6'd63;
            last_word <= 4'd15;
          end
        endcase
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end

      if (pass_end) begin
        last_taken <= 1'b0;
      end else if (accept && pt_last) begin
        last_taken <= 1'b1;
      end
    end
  end

  // ACCEPT AND SPLIT
  // The integer part is tested on the full coordinate, so a coordinate far
  // outside the window can never alias back into it.
  logic [6:0]          accept_last_column;
  logic [5:0]          accept_last_row;
  logic signed [17:0]  limit_x;
  logic signed [17:0]  limit_y;
  sample_t [LANES-1:0] split;
  logic [1:0]          room;

  assign accept_last_column = (accept_level == LEVEL_FULL) ? 7'd127 : (accept_level == LEVEL_HALF) ? 7'd63 : 7'd31;
  assign accept_last_row = (accept_level == LEVEL_FULL) ? 6'd63 : (accept_level == LEVEL_HALF) ? 6'd31 : 6'd15;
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

  // A new pass waits until the last beat of the one before has left.
  assign pt_ready = advance && !(pass_active && last_taken) && (&room);
  assign accept = pt_valid && pt_ready;

  // BEATS IN FLIGHT
  // Only the valid bits have a reset. A beat's fields are read only while its
  // valid bit is set, and registers without a reset take a clock gate in
  // synthesis instead of a multiplexer that holds them.
  logic [STAGES-1:0]  line_valid;
  beat_t [STAGES-1:0] line;                  // line[STAGES-1] is the oldest
  beat_t              entering;
  beat_t              oldest;
  logic               oldest_valid;
  logic               current_ok;
  logic               reference_ok;

  assign oldest = line[STAGES-1];
  assign oldest_valid = line_valid[STAGES-1];
  assign emit = oldest_valid && current_ok && reference_ok;
  assign advance = !oldest_valid || emit;
  assign pass_end = emit && oldest.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (advance) begin
      line_valid <= {line_valid[STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line <= {line[STAGES-2:0], entering};
    end
  end

  // CURRENT-IMAGE WORDS
  // Each bank of the current image keeps a ring of SLOTS words in the order the
  // samples first need them. Along a row of samples the warped position moves
  // monotonically, so a lane's two words are always among the two newest words
  // of the ring or are new, and only those two are compared. A word is placed in
  // the next slot when its beat is accepted and read in the same cycle, or from
  // the slot's recorded address in a later one. A slot is never reused while a
  // beat in flight still points at it.
  logic [1:0]                   cur_issue;
  logic [1:0][8:0]              cur_address;
  logic [1:0][63:0]             cur_data;
  logic [1:0][LANES-1:0][7:0]   pixel_low;
  logic [1:0][LANES-1:0][7:0]   pixel_high;
  logic [1:0][LANES-1:0]        lane_present;
  slots_t [1:0][LANES-1:0]      entering_slot;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [SLOTS-1:0][8:0]        tag;               // bank address of each slot
    logic [SLOTS-1:0][63:0]       word;
    logic [SLOTS-1:0]             present;           // data has arrived
    logic [SLOTS-1:0]             owed;              // read not issued yet
    logic [SLOTS-1:0]             held;              // a beat in flight points at it
    logic [SLOT_BITS-1:0]         write_slot;        // next slot to fill
    logic [SLOT_BITS-1:0]         issue_slot;        // oldest slot whose read is owed
    logic [1:0]                   filled;            // slots filled in this pass, up to two
    logic [LANES-1:0][8:0]        low_address;
    logic [LANES-1:0][8:0]        high_address;
    logic [$clog2(FRESH+1)-1:0]   fresh_count;
    logic [FRESH-1:0][8:0]        fresh_address;
    logic                         bypass;
    logic                         bank_room;
    slots_t [LANES-1:0]           bank_slot;
    logic                         stage1;
    logic [SLOT_BITS-1:0]         stage1_slot;
    logic                         stage2;
    logic [SLOT_BITS-1:0]         stage2_slot;

    // WORDS OF THE OFFERED BEAT
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic [4:0] pair;

      assign pair = 5'(((split[k].iy[0] == 1'(b)) ? split[k].iy : split[k].iy + 6'd1) >> 1);
      assign low_address[k] = bank_address(accept_level, pair, 4'(split[k].ix >> 3));
      assign high_address[k] = bank_address(accept_level, pair, 4'((split[k].ix + 7'd1) >> 3));
    end

    always_comb begin
      logic [8:0]           newest;
      logic [8:0]           second;
      logic                 newest_on;
      logic                 second_on;
      logic [SLOT_BITS-1:0] newest_slot;
      logic [SLOT_BITS-1:0] second_slot;
      logic [8:0]           address;
      logic [SLOT_BITS-1:0] slot;

      newest = tag[SLOT_BITS'(write_slot - 1'b1)];
      second = tag[SLOT_BITS'(write_slot - 2'd2)];
      newest_on = pass_active && (filled != 2'd0);
      second_on = pass_active && (filled == 2'd2);
      newest_slot = SLOT_BITS'(write_slot - 1'b1);
      second_slot = SLOT_BITS'(write_slot - 2'd2);
      fresh_count = '0;
      fresh_address = '0;
      bank_slot = '0;

      for (int k = 0; k < LANES; k++) begin
        for (int part = 0; part < 2; part++) begin
          address = (part == 0) ? low_address[k] : high_address[k];
          if (newest_on && (address == newest)) begin
            slot = newest_slot;
          end else if (second_on && (address == second)) begin
            slot = second_slot;
          end else begin
            slot = SLOT_BITS'(write_slot + fresh_count);
            if (split[k].in_window) begin
              fresh_address[fresh_count] = address;
              fresh_count = fresh_count + 1'b1;
              second = newest;
              second_on = newest_on;
              second_slot = newest_slot;
              newest = address;
              newest_on = 1'b1;
              newest_slot = slot;
            end
          end
          if (part == 0) begin
            bank_slot[k].low = slot;
          end else begin
            bank_slot[k].high = slot;
          end
        end
      end
    end

    // The oldest beat leaves in any cycle that accepts one, so its slots may be
    // refilled then.
    always_comb begin
      held = '0;
      for (int i = 0; i < STAGES - 1; i++) begin
        for (int k = 0; k < LANES; k++) begin
          if (line_valid[i] && line[i].sample[k].in_window) begin
            held[line[i].slot[b][k].low] = 1'b1;
            held[line[i].slot[b][k].high] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      bank_room = 1'b1;
      for (int i = 0; i < FRESH; i++) begin
        if ((i < fresh_count) && held[SLOT_BITS'(write_slot + i)]) begin
          bank_room = 1'b0;
        end
      end
    end

    assign room[b] = bank_room;
    assign entering_slot[b] = bank_slot;

    // READS
    // The first read of a pass waits a cycle, because the tap gate of its bank
    // is only known to be open once the pass is under way.
    assign bypass = accept && pass_active && !owed[issue_slot] && (fresh_count != 0);
    assign cur_issue[b] = owed[issue_slot] || bypass;
    assign cur_address[b] = owed[issue_slot] ? tag[issue_slot] : fresh_address[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        present <= '0;
        owed <= '0;
        write_slot <= '0;
        issue_slot <= '0;
        filled <= '0;
      end else if (pass_end) begin
        present <= '0;
        owed <= '0;
        write_slot <= '0;
        issue_slot <= '0;
        filled <= '0;
      end else begin
        if (accept) begin
          for (int i = 0; i < FRESH; i++) begin
            if (i < fresh_count) begin
              present[SLOT_BITS'(write_slot + i)] <= 1'b0;
              owed[SLOT_BITS'(write_slot + i)] <= !(bypass && (i == 0));
            end
          end
          write_slot <= SLOT_BITS'(write_slot + fresh_count);
          filled <= ((filled + fresh_count) >= 2) ? 2'd2 : 2'(filled + fresh_count);
        end
        if (cur_issue[b]) begin
          issue_slot <= issue_slot + 1'b1;
          if (owed[issue_slot]) begin
            owed[issue_slot] <= 1'b0;
          end
        end
        if (stage2) begin
          present[stage2_slot] <= 1'b1;
        end
      end
    end

    // Slots are read only once present or owed, so they need no reset. The
    // read stages need none either, because no read is issued in reset and
    // they are clear two edges into it, and without one their enable of the
    // slots gets a clock gate in synthesis.
    always_ff @(posedge clk) begin
      stage1 <= cur_issue[b];
      stage1_slot <= issue_slot;
      stage2 <= stage1;
      stage2_slot <= stage1_slot;
      if (accept) begin
        for (int i = 0; i < FRESH; i++) begin
          if (i < fresh_count) begin
            tag[SLOT_BITS'(write_slot + i)] <= fresh_address[i];
          end
        end
      end
      if (stage2) begin
        word[stage2_slot] <= cur_data[b];
      end
    end

    // TAPS OF THE OLDEST BEAT
    for (genvar k = 0; k < LANES; k++) begin : g_tap
      logic [63:0] low_word;
      logic [7:0]  high_first;
      logic [2:0]  offset;

      assign low_word = word[oldest.slot[b][k].low];
      assign high_first = word[oldest.slot[b][k].high][7:0];
      assign offset = oldest.sample[k].ix[2:0];
      assign pixel_low[b][k] = low_word[8 * offset +: 8];
      assign pixel_high[b][k] = (offset == 3'd7) ? high_first : low_word[8 * 3'(offset + 3'd1) +: 8];
      assign lane_present[b][k] = present[oldest.slot[b][k].low] && present[oldest.slot[b][k].high];
    end
  end

  always_comb begin
    entering.last = pt_last;
    entering.sample = split;
    entering.slot = entering_slot;
  end

  always_comb begin
    current_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (oldest.sample[k].in_window && !(lane_present[0][k] && lane_present[1][k])) begin
        current_ok = 1'b0;
      end
    end
  end

  // REFERENCE ROW STREAMS
  // Stream 0 reads the centre rows 0 to H-1, stream 1 the rows above (0 to H-2)
  // for beat rows 1 to H-1, and stream 2 the rows below (1 to H-1) for beat rows 0
  // to H-2. The replicated border rows come from the centre stream. Each stream
  // keeps a ring of DEPTH words, word w of a row in slot w mod DEPTH, and drops
  // its oldest word once the oldest beat has passed it.
  localparam int STREAMS = 3;

  logic [6:0]                oldest_first_x;
  logic [6:0]                oldest_end_x;
  logic [5:0]                oldest_y;
  logic [6:0]                centre_low_column;
  logic [6:0]                centre_high_column;
  logic                      reference_wanted;
  logic [STREAMS-1:0]        stream_wants;
  logic [STREAMS-1:0]        stream_empty;
  logic [STREAMS-1:0]        stream_parity;
  logic [STREAMS-1:0][8:0]   stream_address;
  logic [STREAMS-1:0][DEPTH_BITS-1:0] stream_slot;
  logic [STREAMS-1:0]        stream_grant;
  logic [STREAMS-1:0]        stream_ok;
  logic [STREAMS-1:0][DEPTH-1:0][63:0] stream_word;

  logic [PORTS-1:0]                 ref_issue;
  logic [PORTS-1:0]                 ref_parity;
  logic [PORTS-1:0][1:0]            ref_stream;
  logic [PORTS-1:0][8:0]            ref_address;
  logic [PORTS-1:0][DEPTH_BITS-1:0] ref_slot;
  logic [PORTS-1:0]                 ref_stage1;
  logic [PORTS-1:0]                 ref_stage1_parity;
  logic [PORTS-1:0][1:0]            ref_stage1_stream;
  logic [PORTS-1:0][DEPTH_BITS-1:0] ref_stage1_slot;
  logic [PORTS-1:0]                 ref_stage2;
  logic [PORTS-1:0]                 ref_stage2_parity;
  logic [PORTS-1:0][1:0]            ref_stage2_stream;
  logic [PORTS-1:0][DEPTH_BITS-1:0] ref_stage2_slot;
  logic [PORTS-1:0][63:0]           ref_data;

  assign oldest_first_x = oldest.sample[0].x;
  assign oldest_y = oldest.sample[0].y;
  assign reference_wanted = oldest_valid && !pass_blend;

  always_comb begin
    oldest_end_x = oldest.sample[0].x;
    for (int k = 1; k < LANES; k++) begin
      if (oldest.sample[k].en) begin
        oldest_end_x = oldest.sample[k].x;
      end
    end
  end

  assign centre_low_column = (oldest_first_x == 7'd0) ? 7'd0 : oldest_first_x - 7'd1;
  assign centre_high_column = (oldest_end_x >= last_column) ? last_column : oldest_end_x + 7'd1;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [5:0]                  fetch_row;
    logic [3:0]                  fetch_word;
    logic                        fetch_done;
    logic [5:0]                  final_row;
    logic [DEPTH_BITS-1:0]       head_slot;
    logic [DEPTH_BITS:0]         count;          // words fetched and not yet dropped
    logic [DEPTH-1:0]            present;
    logic [DEPTH-1:0][63:0]      word;
    logic                        needed;
    logic [DEPTH_BITS-1:0]       low_slot;
    logic [DEPTH_BITS-1:0]       high_slot;
    logic                        pop;

    if (s == 0) begin : g_centre
      assign needed = 1'b1;
      assign final_row = last_row;
      assign low_slot = centre_low_column[3 +: DEPTH_BITS];
      assign high_slot = centre_high_column[3 +: DEPTH_BITS];
    end else if (s == 1) begin : g_above
      assign needed = (oldest_y != 6'd0);
      assign final_row = last_row - 6'd1;
      assign low_slot = oldest_first_x[3 +: DEPTH_BITS];
      assign high_slot = oldest_end_x[3 +: DEPTH_BITS];
    end else begin : g_below
      assign needed = (oldest_y != last_row);
      assign final_row = last_row;
      assign low_slot = oldest_first_x[3 +: DEPTH_BITS];
      assign high_slot = oldest_end_x[3 +: DEPTH_BITS];
    end

    assign stream_wants[s] = pass_active && !pass_blend && !fetch_done && (count != (DEPTH_BITS+1)'(DEPTH));
    assign stream_empty[s] = (count == '0);
    assign stream_parity[s] = fetch_row[0];
    assign stream_address[s] = bank_address(pass_level, fetch_row[5:1], fetch_word);
    assign stream_slot[s] = fetch_word[DEPTH_BITS-1:0];
    assign stream_word[s] = word;

    // The oldest beat's first word is the stream's oldest word or the one after
    // it, so comparing slots tells whether the oldest word is still needed.
    assign pop = reference_wanted && needed && (count != '0) && (low_slot != head_slot);
    assign stream_ok[s] = !needed || (present[low_slot] && present[high_slot]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_row <= '0;
        fetch_word <= '0;
        fetch_done <= 1'b0;
        head_slot <= '0;
        count <= '0;
        present <= '0;
      end else if (pass_start) begin
        fetch_row <= (s == 2) ? 6'd1 : 6'd0;
        fetch_word <= '0;
        fetch_done <= 1'b0;
        head_slot <= '0;
        count <= '0;
        present <= '0;
      end else begin
        if (stream_grant[s]) begin
          if (fetch_word == last_word) begin
            fetch_word <= '0;
            fetch_row <= fetch_row + 6'd1;
            fetch_done <= (fetch_row == final_row);
          end else begin
            fetch_word <= fetch_word + 4'd1;
          end
        end
        if (pop) begin
          head_slot <= head_slot + 1'b1;
          present[head_slot] <= 1'b0;
        end
        count <= count + (DEPTH_BITS+1)'(stream_grant[s]) - (DEPTH_BITS+1)'(pop);
        for (int q = 0; q < PORTS; q++) begin
          if (ref_stage2[q] && (ref_stage2_stream[q] == 2'(s))) begin
            present[ref_stage2_slot[q]] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int q = 0; q < PORTS; q++) begin
        if (ref_stage2[q] && (ref_stage2_stream[q] == 2'(s))) begin
          word[ref_stage2_slot[q]] <= ref_data[q];
        end
      end
    end
  end

  // The streams need three words in eight samples a lane, so up to two lanes
  // one reference read a cycle serves them, over a single data bus that the
  // stream words load without a choice of bank. More lanes get a read in each
  // bank. A stream that holds no word goes first, and among equals the centre
  // row, then the row below, because the first row of a pass needs no row above.
  always_comb begin
    stream_grant = '0;
    ref_issue = '0;
    ref_parity = '0;
    ref_stream = '0;
    ref_address = '0;
    ref_slot = '0;
    for (int q = 0; q < PORTS; q++) begin
      for (int order = 0; order < 2 * STREAMS; order++) begin
        int s;
        s = (order % STREAMS == 0) ? 0 : (order % STREAMS == 1) ? 2 : 1;
        if (!ref_issue[q] && stream_wants[s] && ((order >= STREAMS) || stream_empty[s]) &&
            ((PORTS == 1) || (stream_parity[s] == 1'(q)))) begin
          ref_issue[q] = 1'b1;
          ref_parity[q] = stream_parity[s];
          ref_stream[q] = 2'(s);
          ref_address[q] = stream_address[s];
          ref_slot[q] = stream_slot[s];
          stream_grant[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ref_stage1 <= ref_issue;
    ref_stage1_parity <= ref_parity;
    ref_stage1_stream <= ref_stream;
    ref_stage1_slot <= ref_slot;
    ref_stage2 <= ref_stage1;
    ref_stage2_parity <= ref_stage1_parity;
    ref_stage2_stream <= ref_stage1_stream;
    ref_stage2_slot <= ref_stage1_slot;
  end

  assign reference_ok = pass_blend || (&stream_ok);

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
    for (int q = 0; q < PORTS; q++) begin
      if (ref_issue[q]) begin
        lf_en[{reference_base, ref_parity[q]}] = 1'b1;
        lf_addr[{reference_base, ref_parity[q]}] = ref_address[q];
      end
      ref_data[q] = lf_rdata[{reference_base, ref_stage2_parity[q]}];
    end
    for (int q = 0; q < 2; q++) begin
      if (cur_issue[q]) begin
        lf_en[{current_base, 1'(q)}] = 1'b1;
        lf_addr[{current_base, 1'(q)}] = cur_address[q];
      end
      cur_data[q] = lf_rdata[{current_base, 1'(q)}];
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

  // OUTPUT BEAT
  logic                    li_valid_q;
  logic                    li_blend_q;
  logic [1:0]              li_level_q;
  logic                    li_last_q;
  lane_input_t [LANES-1:0] li_q;
  lane_input_t [LANES-1:0] gathered;

  logic [DEPTH*64-1:0]     centre_bytes;
  logic [DEPTH*64-1:0]     above_bytes;
  logic [DEPTH*64-1:0]     below_bytes;

  assign centre_bytes = stream_word[0];
  assign above_bytes = stream_word[1];
  assign below_bytes = stream_word[2];

  for (genvar k = 0; k < LANES; k++) begin : g_gather
    sample_t                  sample;
    logic [6:0]               left_column;
    logic [6:0]               right_column;
    logic [DEPTH_BITS+2:0]    centre_index;
    logic [DEPTH_BITS+2:0]    left_index;
    logic [DEPTH_BITS+2:0]    right_index;
    logic [7:0]               centre_tap;
    logic                     top_bank;
    logic                     reference_on;
    logic                     current_on;

    assign sample = oldest.sample[k];
    assign left_column = (sample.x == 7'd0) ? 7'd0 : sample.x - 7'd1;
    assign right_column = (sample.x >= last_column) ? last_column : sample.x + 7'd1;
    assign centre_index = sample.x[DEPTH_BITS+2:0];
    assign left_index = left_column[DEPTH_BITS+2:0];
    assign right_index = right_column[DEPTH_BITS+2:0];
    assign centre_tap = centre_bytes[8 * centre_index +: 8];
    assign top_bank = sample.iy[0];

    // Taps that no slot or stream word holds read as zero, so a word that was
    // never written since reset cannot reach a lane.
    assign reference_on = !pass_blend;
    assign current_on = sample.in_window;
    assign gathered[k].en = sample.en;
    assign gathered[k].in_window = sample.in_window;
    assign gathered[k].t_c = reference_on ? centre_tap : 8'd0;
    assign gathered[k].t_xm = reference_on ? centre_bytes[8 * left_index +: 8] : 8'd0;
    assign gathered[k].t_xp = reference_on ? centre_bytes[8 * right_index +: 8] : 8'd0;
    assign gathered[k].t_ym = !reference_on ? 8'd0 : (sample.y == 6'd0) ? centre_tap : above_bytes[8 * centre_index +: 8];
    assign gathered[k].t_yp = !reference_on ? 8'd0 : (sample.y == last_row) ? centre_tap : below_bytes[8 * centre_index +: 8];
    assign gathered[k].i00 = current_on ? pixel_low[top_bank][k] : 8'd0;
    assign gathered[k].i10 = current_on ? pixel_high[top_bank][k] : 8'd0;
    assign gathered[k].i01 = current_on ? pixel_low[!top_bank][k] : 8'd0;
    assign gathered[k].i11 = current_on ? pixel_high[!top_bank][k] : 8'd0;
    assign gathered[k].fx = sample.fx;
    assign gathered[k].fy = sample.fy;
    assign gathered[k].ix = sample.ix;
    assign gathered[k].iy = sample.iy;
    assign gathered[k].x = sample.x;
    assign gathered[k].y = sample.y;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      li_valid_q <= 1'b0;
      li_blend_q <= 1'b0;
      li_level_q <= '0;
      li_last_q <= 1'b0;
    end else begin
      li_valid_q <= emit;
      if (emit) begin
        li_blend_q <= pass_blend;
        li_level_q <= pass_level;
        li_last_q <= oldest.last;
      end
    end
  end

  // The lanes read the taps only with li_valid, so they load in every cycle
  // and need no reset.
  always_ff @(posedge clk) begin
    li_q <= gathered;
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

      if (pass_end && !pass_blend) begin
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

  // CHECKS
  // Nothing may be in flight when a pass ends, because the rings start empty.
  a_pass_end_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    pass_end |-> (g_bank[0].owed == '0) && (g_bank[1].owed == '0) && !g_bank[0].stage1 && !g_bank[1].stage1 &&
                 !g_bank[0].stage2 && !g_bank[1].stage2 && (ref_stage1 == '0) && (ref_stage2 == '0));
  // In registration a row of samples climbs at most 1/8 row a sample, so the
  // words of the beats that a slot must outlive fit in the ring everywhere but
  // in the first beats of a row (the bound of SLOTS).
  a_ring_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (pt_valid && advance && !(&room) && !pt_blend) |-> (pt[0].x < 7'(STAGES * LANES)));
  for (genvar i = 0; i < STAGES; i++) begin : g_check
    a_one_pass_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
      pass_start |-> !line_valid[i]);
  end

endmodule
