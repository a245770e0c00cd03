// Unit testbench of the solver against records from the arithmetic model.

module solver_tb;
  import efov_pkg::*;

  localparam real PERIOD_NS = 8.695;
  localparam int RECORD_LIMIT = 4096;
  localparam int ITERATION_CYCLES = 64;
  localparam int SINGULAR_CYCLES = 33;
  localparam int POSE_CYCLES = 23;
  localparam int WATCHDOG_CYCLES = 200;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_INIT = 4'd1;
  localparam logic [3:0] KIND_ITERATE = 4'd2;
  localparam logic [3:0] KIND_POSE_FIRST = 4'd3;
  localparam logic [3:0] KIND_POSE_START = 4'd4;

  // RECORD LAYOUT
  typedef struct packed {
    logic [3:0]       kind;
    logic [3:0]       level;
    logic [7:0]       singular_log2;
    logic [7:0]       conv_t;
    logic [7:0]       conv_theta;
    logic [8:0][47:0] sums;          // h11 h12 h13 h22 h23 h33 b1 b2 b3 from the top
    logic [15:0]      nvalid;
    logic [15:0]      nmasked;
    logic [3:0]       flags;         // singular, converged, clamped in bits 2 to 0
    logic [15:0]      tx;
    logic [15:0]      ty;
    logic [15:0]      th;
    logic [15:0]      cosv;
    logic [15:0]      sinv;
    logic [15:0]      pose_c;
    logic [15:0]      pose_s;
    logic [31:0]      pose_ox;
    logic [31:0]      pose_oy;
  } record_t;

  record_t records [RECORD_LIMIT];

  // DEVICE UNDER TEST
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               init = 1'b0;
  logic               iter_start = 1'b0;
  logic [1:0]         level = '0;
  logic [4:0]         singular_log2 = '0;
  logic [7:0]         conv_t = '0;
  logic [7:0]         conv_theta = '0;
  system_t            acc = '0;
  logic               iter_done;
  logic               singular;
  logic               converged;
  logic               clamped;
  logic signed [15:0] tx;
  logic signed [15:0] ty;
  logic signed [15:0] th;
  logic signed [15:0] cosv;
  logic signed [15:0] sinv;
  logic               pose_first = 1'b0;
  logic               pose_start = 1'b0;
  logic               pose_done;
  pose_t              pose;
  logic               idle;

  always #(PERIOD_NS / 2.0) clk = !clk;

  solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (init),
    .iter_start    (iter_start),
    .level         (level),
    .singular_log2 (singular_log2),
    .conv_t        (conv_t),
    .conv_theta    (conv_theta),
    .acc           (acc),
    .iter_done     (iter_done),
    .singular      (singular),
    .converged     (converged),
    .clamped       (clamped),
    .tx            (tx),
    .ty            (ty),
    .th            (th),
    .cosv          (cosv),
    .sinv          (sinv),
    .pose_first    (pose_first),
    .pose_start    (pose_start),
    .pose_done     (pose_done),
    .pose          (pose),
    .idle          (idle)
  );

  // CHECKS
  int errors = 0;
  int longest_iteration = 0;
  int longest_singular = 0;
  int longest_pose = 0;
  int counted[16];

  function automatic void expect_value(string name, int index, longint got, longint want);
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("record %0d: %s is %0d, model gives %0d", index, name, got, want);
      end
    end
  endfunction

  task automatic check_outputs(int index, record_t expected);
    expect_value("singular", index, longint'(singular), longint'(expected.flags[2]));
    expect_value("converged", index, longint'(converged), longint'(expected.flags[1]));
    expect_value("clamped", index, longint'(clamped), longint'(expected.flags[0]));
    expect_value("tx", index, longint'(tx), longint'($signed(expected.tx)));
    expect_value("ty", index, longint'(ty), longint'($signed(expected.ty)));
    expect_value("th", index, longint'(th), longint'($signed(expected.th)));
    expect_value("cosv", index, longint'(cosv), longint'($signed(expected.cosv)));
    expect_value("sinv", index, longint'(sinv), longint'($signed(expected.sinv)));
    expect_value("pose c", index, longint'(pose.c), longint'($signed(expected.pose_c)));
    expect_value("pose s", index, longint'(pose.s), longint'($signed(expected.pose_s)));
    expect_value("pose ox", index, longint'(pose.ox), longint'($signed(expected.pose_ox)));
    expect_value("pose oy", index, longint'(pose.oy), longint'($signed(expected.pose_oy)));
  endtask

  function automatic system_t record_system(record_t record);
    system_t system;
    system.h11 = record.sums[8];
    system.h12 = record.sums[7];
    system.h13 = record.sums[6];
    system.h22 = record.sums[5];
    system.h23 = record.sums[4];
    system.h33 = record.sums[3];
    system.b1 = record.sums[2];
    system.b2 = record.sums[1];
    system.b3 = record.sums[0];
    system.nvalid = record.nvalid[13:0];
    system.nmasked = record.nmasked[13:0];
    return system;
  endfunction

  function automatic system_t random_system();
    system_t system;
    system.h11 = 48'({$urandom(), $urandom()});
    system.h12 = 48'({$urandom(), $urandom()});
    system.h13 = 48'({$urandom(), $urandom()});
    system.h22 = 48'({$urandom(), $urandom()});
    system.h23 = 48'({$urandom(), $urandom()});
    system.h33 = 48'({$urandom(), $urandom()});
    system.b1 = 48'({$urandom(), $urandom()});
    system.b2 = 48'({$urandom(), $urandom()});
    system.b3 = 48'({$urandom(), $urandom()});
    system.nvalid = 14'($urandom());
    system.nmasked = 14'($urandom());
    return system;
  endfunction

  // SUM WIDTH
  // The multiplier keeps its products and sums in 49 bits. A 64-bit copy of its
  // last two stages shows that no product or sum of any record needs more.
  longint shadow_product = 0;
  longint shadow_sum = 0;
  logic   shadow_first = 1'b0;
  logic   shadow_negate = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (longint'(dut.u_mul.product) != shadow_product) begin
        errors++;
        $error("product %0d does not fit in 49 bits", shadow_product);
      end
      if (longint'(dut.sum) != shadow_sum) begin
        errors++;
        $error("sum %0d does not fit in 49 bits", shadow_sum);
      end
      shadow_sum <= (shadow_first ? longint'(dut.start) : shadow_sum)
                    + (shadow_negate ? -shadow_product : shadow_product);
      shadow_product <= longint'(dut.u_mul.a) * longint'(dut.u_mul.b);
      shadow_first <= dut.u_mul.operand_first;
      shadow_negate <= dut.u_mul.operand_negate;
    end
  end

  // COVERAGE OF THE ARITHMETIC
  // Each path of the alignment, the reciprocal and the operand ranges must be
  // taken at least once.
  typedef enum int {
    COVER_DIVISOR_RAISED, COVER_DIVISOR_PLAIN, COVER_SCALE_NEAR, COVER_SCALE_PLAIN,
    COVER_SCALE_BEYOND, COVER_RECIPROCAL_TOP, COVER_PD_TOP, COVER_CUBIC_TOP,
    COVER_SINGULAR_DET, COVER_SINGULAR_FEW, COVER_SINGULAR_RATIO, COVER_ITEMS
  } cover_t;

  int covered[COVER_ITEMS];

  function automatic string cover_name(int item);
    cover_t value;
    value = cover_t'(item);
    return value.name();
  endfunction

  always @(posedge clk) begin
    if (rst_n && dut.busy) begin
      unique case (dut.step)
        7'd14: if (dut.operand_a == 26'sd8388608) covered[COVER_PD_TOP]++;
        7'd21: begin
          if (dut.sum <= 0) covered[COVER_SINGULAR_DET]++;
          else if (dut.few_samples) covered[COVER_SINGULAR_FEW]++;
          else if (dut.singular_now) covered[COVER_SINGULAR_RATIO]++;
        end
        7'd22: begin
          if (!dut.singular && dut.exponent_det < 6'd24) covered[COVER_DIVISOR_RAISED]++;
          if (!dut.singular && dut.exponent_det >= 6'd24) covered[COVER_DIVISOR_PLAIN]++;
        end
        7'd48: if (dut.reciprocal == 25'd16777216) covered[COVER_RECIPROCAL_TOP]++;
        7'd51, 7'd52, 7'd53: begin
          if (dut.right_amount < 8'd15) covered[COVER_SCALE_NEAR]++;
          else if (dut.right_plain > 8'd63) covered[COVER_SCALE_BEYOND]++;
          else covered[COVER_SCALE_PLAIN]++;
        end
        7'd60: if (dut.operand_a == 26'sd8388608) covered[COVER_CUBIC_TOP]++;
        default: ;
      endcase
    end
  end

  // Inputs are driven and outputs sampled on the falling edge, so cycle n of the
  // schedule is seen at the n-th falling edge after the start pulse was taken.
  task automatic wait_done(input bit for_pose, input int index, output int cycles);
    cycles = 0;
    forever begin
      @(negedge clk);
      cycles++;
      iter_start = 1'b0;
      pose_start = 1'b0;
      if (cycles == 1 && !for_pose) begin
        // the configuration is latched at the start, the sums are not
        level = 2'($urandom());
        singular_log2 = 5'($urandom());
        conv_t = 8'($urandom());
        conv_theta = 8'($urandom());
      end
      if (for_pose ? pose_done : iter_done) begin
        break;
      end
      if (idle) begin
        errors++;
        $display("record %0d: idle while working, cycle %0d", index, cycles);
      end
      if (for_pose ? iter_done : pose_done) begin
        errors++;
        $display("record %0d: wrong done pulse", index);
      end
      if (cycles == 3 && $urandom_range(3) == 0) begin
        // a start while busy must be ignored
        iter_start = 1'b1;
        pose_start = 1'b1;
      end
      if (cycles > WATCHDOG_CYCLES) begin
        $error("record %0d: no done pulse after %0d cycles", index, cycles);
        $finish;
      end
    end
  endtask

  task automatic run_record(int index, record_t record);
    int cycles;
    counted[record.kind]++;
    @(negedge clk);
    unique case (record.kind)
      KIND_INIT: begin
        init = 1'b1;
        @(negedge clk);
        init = 1'b0;
      end
      KIND_POSE_FIRST: begin
        pose_first = 1'b1;
        @(negedge clk);
        pose_first = 1'b0;
      end
      KIND_ITERATE: begin
        acc = record_system(record);
        level = record.level[1:0];
        singular_log2 = record.singular_log2[4:0];
        conv_t = record.conv_t;
        conv_theta = record.conv_theta;
        iter_start = 1'b1;
        wait_done(1'b0, index, cycles);
        if (record.flags[2]) begin
          expect_value("singular cycles", index, longint'(cycles), longint'(SINGULAR_CYCLES));
          longest_singular = (cycles > longest_singular) ? cycles : longest_singular;
        end else begin
          expect_value("iteration cycles", index, longint'(cycles), longint'(ITERATION_CYCLES));
          longest_iteration = (cycles > longest_iteration) ? cycles : longest_iteration;
        end
      end
      KIND_POSE_START: begin
        pose_start = 1'b1;
        wait_done(1'b1, index, cycles);
        expect_value("pose cycles", index, longint'(cycles), longint'(POSE_CYCLES));
        longest_pose = (cycles > longest_pose) ? cycles : longest_pose;
      end
      default: begin
        $error("record %0d: unknown kind %0d", index, record.kind);
      end
    endcase
    check_outputs(index, record);
    @(negedge clk);
    acc = random_system();
    expect_value("iter_done after its cycle", index, longint'(iter_done), 0);
    expect_value("pose_done after its cycle", index, longint'(pose_done), 0);
    expect_value("idle when done", index, longint'(idle), 1);
    repeat ($urandom_range(2)) @(negedge clk);
  endtask

  // SEQUENCE
  // The model's records come in two files, the general set and the edges of the
  // arithmetic. The second starts with an init after the first ends with a first
  // pose, so it needs no reset.
  task automatic run_file(string path, int first_index);
    int index;
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      records[i] = '0;
    end
    $readmemh(path, records);
    if (records[0].kind == KIND_END) begin
      $error("no records read from %s", path);
      $finish;
    end
    index = 0;
    while (index < RECORD_LIMIT && records[index].kind != KIND_END) begin
      run_record(first_index + index, records[index]);
      index++;
    end
  endtask

  initial begin
    string path;
    string edge_path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/solver/vectors.hex";
    end
    if (!$value$plusargs("edges=%s", edge_path)) begin
      edge_path = "tests/unit/solver_tb.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_value("idle after reset", -1, longint'(idle), 1);
    expect_value("cosv after reset", -1, longint'(cosv), 16384);
    expect_value("pose ox after reset", -1, longint'(pose.ox), longint'(POSE_FIRST.ox));

    run_file(path, 0);
    run_file(edge_path, 10000);

    $display("records: %0d init, %0d iterations, %0d pose starts, %0d first poses",
             counted[KIND_INIT], counted[KIND_ITERATE], counted[KIND_POSE_START],
             counted[KIND_POSE_FIRST]);
    $display("FIGURE solver_iteration_cycles %0d", longest_iteration);
    $display("FIGURE solver_singular_cycles %0d", longest_singular);
    $display("FIGURE solver_pose_cycles %0d", longest_pose);
    for (int item = 0; item < COVER_ITEMS; item++) begin
      $display("covered %s %0d", cover_name(item), covered[item]);
      if (covered[item] == 0) begin
        errors++;
      end
    end
    if (errors != 0 || counted[KIND_ITERATE] == 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
