// Testbench of the registration datapath from the warp generator to the accumulators.
module lane_chain_tb;
  import efov_pkg::*;

  localparam int TIMEOUT = 60000;
  localparam int CHAINS = 3;                           // one, two and three lanes

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS SHARED BY THE CHAINS
  logic               reg_start = 1'b0;
  logic [1:0]         reg_level = '0;
  logic signed [15:0] cosv = 16'sd16384;
  logic signed [15:0] sinv = '0;
  logic signed [15:0] tx = '0;
  logic signed [15:0] ty = '0;
  logic               ref_set = 1'b0;
  logic               clear = 1'b0;

  // IMAGES
  logic [7:0]  image [2][3][64][128];
  logic [63:0] bank [8][512];

  // ONE DATAPATH PER LANE COUNT
  logic [CHAINS-1:0]  chain_first_read;
  logic [CHAINS-1:0]  chain_last_read;
  logic [CHAINS-1:0]  chain_last_beat;
  logic [CHAINS-1:0]  chain_done;
  system_t            chain_acc [CHAINS];

  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    localparam int LANES = n + 1;

    logic                    busy;
    logic                    pt_valid;
    logic                    pt_ready;
    logic                    pt_blend;
    logic [1:0]              pt_level;
    logic                    pt_last;
    lane_point_t [LANES-1:0] pt;
    logic [7:0]              lf_en;
    logic [7:0]              lf_en_next;
    logic [7:0][8:0]         lf_addr;
    logic [7:0][63:0]        lf_rdata;
    logic [63:0]             macro_out [8];
    logic                    li_valid;
    logic                    li_blend;
    logic [1:0]              li_level;
    logic                    li_last;
    lane_input_t [LANES-1:0] li;
    logic [LANES-1:0]        out_valid;
    logic [LANES-1:0]        out_last;
    products_t [LANES-1:0]   prod;
    logic [LANES-1:0]        prod_valid;
    logic [LANES-1:0]        prod_masked;
    logic                    sum_valid;
    logic                    sum_last;
    system_t                 sum;

    warp_agen #(
      .LANES       (LANES)
    ) u_warp (
      .clk         (clk),
      .rst_n       (rst_n),
      .reg_start   (reg_start),
      .reg_level   (reg_level),
      .cosv        (cosv),
      .sinv        (sinv),
      .tx          (tx),
      .ty          (ty),
      .blend_start (1'b0),
      .pose_c      (16'sd16384),
      .pose_s      (16'sd0),
      .blend_dx0   (32'sd0),
      .blend_dy0   (32'sd0),
      .blend_abort (1'b0),
      .busy        (busy),
      .pt_valid    (pt_valid),
      .pt_ready    (pt_ready),
      .pt_blend    (pt_blend),
      .pt_level    (pt_level),
      .pt_last     (pt_last),
      .pt          (pt)
    );

    lane_fetch #(
      .LANES      (LANES)
    ) u_fetch (
      .clk        (clk),
      .rst_n      (rst_n),
      .ref_set    (ref_set),
      .blend_set  (1'b0),
      .pt_valid   (pt_valid),
      .pt_ready   (pt_ready),
      .pt_blend   (pt_blend),
      .pt_level   (pt_level),
      .pt_last    (pt_last),
      .pt         (pt),
      .lf_en      (lf_en),
      .lf_en_next (lf_en_next),
      .lf_addr    (lf_addr),
      .lf_rdata   (lf_rdata),
      .li_valid   (li_valid),
      .li_blend   (li_blend),
      .li_level   (li_level),
      .li_last    (li_last),
      .li         (li),
      .first_read (chain_first_read[n]),
      .last_read  (chain_last_read[n])
    );

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic          out_blend;
      blend_sample_t bs;

      lane u_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (li_valid),
        .in_blend    (li_blend),
        .in_level    (li_level),
        .in_last     (li_last),
        .li          (li[k]),
        .out_valid   (out_valid[k]),
        .out_blend   (out_blend),
        .out_last    (out_last[k]),
        .prod        (prod[k]),
        .prod_valid  (prod_valid[k]),
        .prod_masked (prod_masked[k]),
        .bs          (bs)
      );
    end

    lane_tree #(
      .LANES       (LANES)
    ) u_tree (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (out_valid[0]),
      .in_last     (out_last[0]),
      .prod        (prod),
      .prod_valid  (prod_valid),
      .prod_masked (prod_masked),
      .sum_valid   (sum_valid),
      .sum_last    (sum_last),
      .sum         (sum)
    );

    acc_bank u_acc (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (clear),
      .sum_valid (sum_valid),
      .sum_last  (sum_last),
      .sum       (sum),
      .acc       (chain_acc[n]),
      .done      (chain_done[n])
    );

    // Bank model: read data two cycles after the address, as from the wrappers.
    always @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        if (lf_en[i]) begin
          macro_out[i] <= bank[i][lf_addr[i]];
        end
        lf_rdata[i] <= macro_out[i];
      end
    end

    assign chain_last_beat[n] = li_valid && li_last;
  end

  // Smooth random images, so that the current frame resembles a shifted reference.
  task automatic fill_images(bit extreme);
    for (int s = 0; s < 2; s++) begin
      for (int level = 0; level < 3; level++) begin
        for (int y = 0; y < 64; y++) begin
          for (int x = 0; x < 128; x++) begin
            if (extreme) begin
              image[s][level][y][x] = (((x + s) / 2 + y / 2) % 2 == 1) ? 8'd255 : 8'd0;
            end else begin
              image[s][level][y][x] = 8'(128 + ((x * 7 + y * 5 + s * 3) % 64) + $urandom_range(0, 40) - 52);
            end
          end
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int level = 0; level < 3; level++) begin
        for (int y = 0; y < (16 << level); y++) begin
          for (int x = 0; x < (32 << level); x++) begin
            int index;
            int address;
            if (level == 2) begin
              index = s * 4 + (y % 2);
              address = (y / 2) * 16 + x / 8;
            end else if (level == 1) begin
              index = s * 4 + 2 + (y % 2);
              address = (y / 2) * 8 + x / 8;
            end else begin
              index = s * 4 + 2 + (y % 2);
              address = 128 + (y / 2) * 4 + x / 8;
            end
            bank[index][address][8 * (x % 8) +: 8] = image[s][level][y][x];
          end
        end
      end
    end
  endtask

  // REFERENCE SUMS
  longint expected [9];
  longint expected_valid;
  longint expected_masked;

  task automatic reference_sums(int level);
    int width;
    int height;
    int t;
    int c;
    width = 32 << level;
    height = 16 << level;
    t = int'(ref_set);
    c = 1 - t;
    for (int k = 0; k < 9; k++) begin
      expected[k] = 0;
    end
    expected_valid = 0;
    expected_masked = 0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        longint u2;
        longint v2;
        longint qx;
        longint qy;
        longint ix;
        longint iy;
        u2 = 2 * x - (width - 1);
        v2 = 2 * y - (height - 1);
        qx = (longint'(width - 1) << 13) + (longint'(tx) << (4 + level)) + ((longint'(cosv) * u2 - longint'(sinv) * v2) >>> 1);
        qy = (longint'(height - 1) << 13) + (longint'(ty) << (4 + level)) + ((longint'(sinv) * u2 + longint'(cosv) * v2) >>> 1);
        ix = qx >>> 14;
        iy = qy >>> 14;
        if (ix >= 0 && ix <= width - 2 && iy >= 0 && iy <= height - 2) begin
          longint fx;
          longint fy;
          longint top;
          longint bottom;
          longint s;
          longint e;
          longint gx;
          longint gy;
          longint j3;
          fx = (qx >>> 6) & 255;
          fy = (qy >>> 6) & 255;
          top = image[c][level][iy][ix] * (256 - fx) + image[c][level][iy][ix + 1] * fx;
          bottom = image[c][level][iy + 1][ix] * (256 - fx) + image[c][level][iy + 1][ix + 1] * fx;
          s = (top * (256 - fy) + bottom * fy + 2048) >>> 12;
          e = s - (longint'(image[t][level][y][x]) << 4);
          gx = longint'(image[t][level][y][(x < width - 1) ? x + 1 : x]) - longint'(image[t][level][y][(x > 0) ? x - 1 : x]);
          gy = longint'(image[t][level][(y < height - 1) ? y + 1 : y][x]) - longint'(image[t][level][(y > 0) ? y - 1 : y][x]);
          j3 = gy * u2 - gx * v2;
          expected[0] += gx * gx;
          expected[1] += gx * gy;
          expected[2] += gx * j3;
          expected[3] += gy * gy;
          expected[4] += gy * j3;
          expected[5] += j3 * j3;
          expected[6] += gx * e;
          expected[7] += gy * e;
          expected[8] += j3 * e;
          expected_valid++;
        end else begin
          expected_masked++;
        end
      end
    end
  endtask

  function automatic longint field(system_t a, int index);
    case (index)
      0: return longint'(a.h11);
      1: return longint'(a.h12);
      2: return longint'(a.h13);
      3: return longint'(a.h22);
      4: return longint'(a.h23);
      5: return longint'(a.h33);
      6: return longint'(a.b1);
      7: return longint'(a.b2);
      default: return longint'(a.b3);
    endcase
  endfunction

  // LATENCIES
  int cycle = 0;
  int first_read_cycle [CHAINS];
  int last_read_cycle [CHAINS];
  int last_beat_cycle [CHAINS];
  int done_cycle [CHAINS];
  logic [CHAINS-1:0] done_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int n = 0; n < CHAINS; n++) begin
      if (chain_first_read[n]) begin
        first_read_cycle[n] <= cycle;
      end
      if (chain_last_read[n]) begin
        last_read_cycle[n] <= cycle;
      end
      if (chain_last_beat[n]) begin
        last_beat_cycle[n] <= cycle;
      end
      if (chain_done[n]) begin
        done_cycle[n] <= cycle;
        done_seen[n] <= 1'b1;
      end
    end
  end

  // PASSES
  int errors = 0;
  int worst_drain [CHAINS] = '{0, 0, 0};
  int worst_start [CHAINS] = '{0, 0, 0};

  function automatic int cos_of(int th);
    longint t2;
    t2 = (longint'(th) * th) >>> 16;
    return int'(16384 - ((t2 + 4) >>> 3));
  endfunction

  function automatic int sin_of(int th);
    longint t2;
    t2 = (longint'(th) * th) >>> 16;
    return int'(((longint'(th) + 2) >>> 2) - ((longint'(th) * t2 * 43691 + (longint'(1) << 35)) >>> 36));
  endfunction

  task automatic run_pass(string name, int level, int th, int shift_x, int shift_y);
    int start_cycle;
    int wait_cycles;
    cosv = 16'(cos_of(th));
    sinv = 16'(sin_of(th));
    tx = 16'(shift_x);
    ty = 16'(shift_y);
    reference_sums(level);
    @(negedge clk);
    clear = 1'b1;
    done_seen = '0;
    @(negedge clk);
    clear = 1'b0;
    reg_level = 2'(level);
    reg_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    reg_start = 1'b0;
    wait_cycles = 0;
    while (done_seen != '1 && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (done_seen != '1) begin
      $error("%s: the pass never ended", name);
      errors++;
      return;
    end
    repeat (20) @(negedge clk);
    for (int n = 0; n < CHAINS; n++) begin
      for (int k = 0; k < 9; k++) begin
        if (field(chain_acc[n], k) != expected[k]) begin
          $error("%s, %0d lanes: accumulator %0d is %0d, expected %0d", name, n + 1, k, field(chain_acc[n], k), expected[k]);
          errors++;
        end
      end
      if (longint'(chain_acc[n].nvalid) != expected_valid || longint'(chain_acc[n].nmasked) != expected_masked) begin
        $error("%s, %0d lanes: %0d valid and %0d masked samples, expected %0d and %0d", name, n + 1,
               chain_acc[n].nvalid, chain_acc[n].nmasked, expected_valid, expected_masked);
        errors++;
      end
      // The read markers trail the reads by a fixed 16 cycles.
      $display("%s, %0d lanes: %0d valid samples, first read %0d cycles after the start, %0d cycles from first to last read, done %0d cycles after the last beat",
               name, n + 1, chain_acc[n].nvalid, first_read_cycle[n] - 16 - start_cycle,
               last_read_cycle[n] - first_read_cycle[n] + 1, done_cycle[n] - last_beat_cycle[n]);
      // Two lane stages, the tree register above one lane, and the done pulse.
      if (done_cycle[n] - last_beat_cycle[n] != ((n == 0) ? 3 : 4)) begin
        $error("%s, %0d lanes: the accumulators finish %0d cycles after the last beat", name, n + 1,
               done_cycle[n] - last_beat_cycle[n]);
        errors++;
      end
      if (done_cycle[n] - last_beat_cycle[n] > worst_drain[n]) begin
        worst_drain[n] = done_cycle[n] - last_beat_cycle[n];
      end
      if (first_read_cycle[n] - 16 - start_cycle > worst_start[n]) begin
        worst_start[n] = first_read_cycle[n] - 16 - start_cycle;
      end
    end
  endtask

  initial begin
    fill_images(1'b0);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    run_pass("quarter level", 0, 0, 0, 0);
    run_pass("half level", 1, 3000, 700, -500);
    run_pass("full level", 2, -6554, -2500, 1300);
    ref_set = 1'b1;
    run_pass("full level, other set", 2, 8192, 8192, -4096);
    run_pass("full level, shifted out", 2, 1000, 9000, 0);
    fill_images(1'b1);
    run_pass("full level, extreme image", 2, 0, 0, 0);
    ref_set = 1'b0;
    run_pass("half level, extreme image", 1, -8192, -200, 300);
    for (int n = 0; n < CHAINS; n++) begin
      $display("lane_chain_tb: %0d lanes, first read at most %0d cycles after the start, accumulators done at most %0d cycles after the last beat",
               n + 1, worst_start[n], worst_drain[n]);
    end
    $display("lane_chain_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

endmodule
