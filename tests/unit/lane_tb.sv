// Unit testbench of the lane against the registration and blend formulas.
module lane_tb;
  import efov_pkg::*;

  localparam int LATENCY = 2;
  localparam int SAMPLES = 20000;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_blend = 1'b0;
  logic [1:0]    in_level = 2'd0;
  logic          in_last = 1'b0;
  lane_input_t   li = '0;
  logic          out_valid;
  logic          out_blend;
  logic          out_last;
  products_t     prod;
  logic          prod_valid;
  logic          prod_masked;
  blend_sample_t bs;

  lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_blend    (in_blend),
    .in_level    (in_level),
    .in_last     (in_last),
    .li          (li),
    .out_valid   (out_valid),
    .out_blend   (out_blend),
    .out_last    (out_last),
    .prod        (prod),
    .prod_valid  (prod_valid),
    .prod_masked (prod_masked),
    .bs          (bs)
  );

  always #5 clk = ~clk;

  // EXPECTED RESULTS
  typedef struct {
    logic          blend;
    logic          last;
    logic          on;
    logic          masked;
    longint        product[9];
    blend_sample_t sample;
  } expect_t;

  expect_t expected[$];
  int      errors = 0;
  int      checked = 0;
  int      valid_count = 0;
  int      masked_count = 0;

  function automatic expect_t reference(lane_input_t p, logic blend, logic [1:0] level, logic last);
    expect_t r;
    int width;
    int height;
    longint top;
    longint bot;
    longint s;
    longint gx;
    longint gy;
    longint e;
    longint u2;
    longint v2;
    longint j3;
    width = 32 << level;
    height = 16 << level;
    top = p.i00 * (256 - p.fx) + p.i10 * p.fx;
    bot = p.i01 * (256 - p.fx) + p.i11 * p.fx;
    s = (top * (256 - p.fy) + bot * p.fy + 2048) >>> 12;
    gx = longint'(p.t_xp) - longint'(p.t_xm);
    gy = longint'(p.t_yp) - longint'(p.t_ym);
    e = s - (longint'(p.t_c) << 4);
    u2 = 2 * longint'(p.x) - (width - 1);
    v2 = 2 * longint'(p.y) - (height - 1);
    j3 = gy * u2 - gx * v2;
    r.blend = blend;
    r.last = last;
    r.on = p.en & p.in_window & ~blend;
    r.masked = p.en & ~p.in_window & ~blend;
    r.product[0] = gx * gx;
    r.product[1] = gx * gy;
    r.product[2] = gx * j3;
    r.product[3] = gy * gy;
    r.product[4] = gy * j3;
    r.product[5] = j3 * j3;
    r.product[6] = gx * e;
    r.product[7] = gy * e;
    r.product[8] = j3 * e;
    if (!r.on) begin
      for (int k = 0; k < 9; k++) begin
        r.product[k] = 0;
      end
    end
    r.sample.en = p.en;
    r.sample.in_window = p.in_window;
    r.sample.s = 12'(s);
    r.sample.ix = p.ix;
    r.sample.iy = p.iy;
    r.sample.x = p.x;
    r.sample.y = p.y;
    return r;
  endfunction

  function automatic longint field(products_t p, int k);
    case (k)
      0: return longint'(p.a11);
      1: return longint'(p.a12);
      2: return longint'(p.a13);
      3: return longint'(p.a22);
      4: return longint'(p.a23);
      5: return longint'(p.a33);
      6: return longint'(p.b1);
      7: return longint'(p.b2);
      default: return longint'(p.b3);
    endcase
  endfunction

  // STIMULUS
  // One sample in eight takes extreme pixel values to reach the widest products.
  function automatic logic [7:0] pixel(bit extreme);
    if (extreme) begin
      return ($urandom_range(0, 1) == 1) ? 8'd255 : 8'd0;
    end
    return 8'($urandom_range(0, 255));
  endfunction

  task automatic drive_sample(int index);
    bit extreme;
    logic [1:0] level;
    extreme = ($urandom_range(0, 7) == 0);
    level = 2'($urandom_range(0, 2));
    li.en = ($urandom_range(0, 15) != 0);
    li.in_window = ($urandom_range(0, 5) != 0);
    li.t_c = pixel(extreme);
    li.t_xm = pixel(extreme);
    li.t_xp = pixel(extreme);
    li.t_ym = pixel(extreme);
    li.t_yp = pixel(extreme);
    li.i00 = pixel(extreme);
    li.i10 = pixel(extreme);
    li.i01 = pixel(extreme);
    li.i11 = pixel(extreme);
    li.fx = 8'($urandom_range(0, 255));
    li.fy = 8'($urandom_range(0, 255));
    li.ix = 7'($urandom_range(0, 126));
    li.iy = 6'($urandom_range(0, 62));
    if (extreme) begin
      li.x = ($urandom_range(0, 1) == 1) ? 7'((32 << level) - 1) : 7'd0;
      li.y = ($urandom_range(0, 1) == 1) ? 6'((16 << level) - 1) : 6'd0;
    end else begin
      li.x = 7'($urandom_range(0, (32 << level) - 1));
      li.y = 6'($urandom_range(0, (16 << level) - 1));
    end
    in_level = level;
    in_blend = ($urandom_range(0, 3) == 0);
    in_last = (index == SAMPLES - 1);
    in_valid = 1'b1;
    expected.push_back(reference(li, in_blend, in_level, in_last));
  endtask

  logic [127:0] noise;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < SAMPLES; index++) begin
      @(negedge clk);
      if ($urandom_range(0, 4) == 0) begin
        in_valid = 1'b0;
        noise = {$urandom(), $urandom(), $urandom(), $urandom()};
        li = noise[$bits(lane_input_t)-1:0];
        @(negedge clk);
      end
      drive_sample(index);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d samples never left the lane", expected.size());
      errors++;
    end
    $display("lane_tb: %0d samples checked, %0d products valid, %0d masked, %0d errors",
             checked, valid_count, masked_count, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

  // LATENCY CHECK
  logic [LATENCY-1:0] valid_history = '0;

  always @(posedge clk) begin
    valid_history <= {valid_history[LATENCY-2:0], in_valid};
  end

  // COMPARISON
  // The lane tree and the accumulators add in every cycle, so every product must be
  // zero whenever the lane gives no registration sample, beats without valid included.
  // The sample field counts on blend beats only, the only ones that the blender takes.
  always @(negedge clk) begin
    if (rst_n && !prod_valid) begin
      for (int k = 0; k < 9; k++) begin
        if (field(prod, k) != 0) begin
          $error("product %0d is %0d without a registration sample", k, field(prod, k));
          errors++;
        end
      end
    end
    if (rst_n && out_valid !== valid_history[LATENCY-1]) begin
      $error("output valid does not follow the input by %0d cycles", LATENCY);
      errors++;
    end
    if (rst_n && out_valid) begin
      expect_t r;
      if (expected.size() == 0) begin
        $error("output without an input");
        errors++;
      end else begin
        r = expected.pop_front();
        checked++;
        if (out_blend !== r.blend || out_last !== r.last || prod_valid !== r.on || prod_masked !== r.masked) begin
          $error("sample %0d: control bits differ", checked);
          errors++;
        end
        for (int k = 0; k < 9; k++) begin
          if (field(prod, k) != r.product[k]) begin
            $error("sample %0d: product %0d is %0d, expected %0d", checked, k, field(prod, k), r.product[k]);
            errors++;
          end
        end
        if (bs.en !== r.sample.en || bs.in_window !== r.sample.in_window || bs.ix !== r.sample.ix ||
            bs.iy !== r.sample.iy || bs.x !== r.sample.x || bs.y !== r.sample.y) begin
          $error("sample %0d: blend sample fields differ", checked);
          errors++;
        end
        if (r.blend && r.sample.in_window && bs.s !== r.sample.s) begin
          $error("sample %0d: bilinear value is %0d, expected %0d", checked, bs.s, r.sample.s);
          errors++;
        end
        valid_count += int'(r.on);
        masked_count += int'(r.masked);
      end
    end
  end

endmodule
