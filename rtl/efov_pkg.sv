// Shared types and constants of the mosaicking engine.
package efov_pkg;

  // CONFIGURATION
  typedef struct packed {
    logic [11:0] crop_y;         // window's first line
    logic [7:0]  crop_x;         // window's first word
    logic [2:0]  feather_log2;
    logic [4:0]  singular_log2;
    logic [7:0]  conv_theta;     // 2^-16 rad
    logic [7:0]  conv_t;         // 1/256 level pixel
    logic [3:0]  iter_full;
    logic [3:0]  iter_half;
    logic [3:0]  iter_quarter;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    crop_y:        12'd0,
    crop_x:        8'd0,
    feather_log2:  3'd3,
    singular_log2: 5'd12,
    conv_theta:    8'd8,
    conv_t:        8'd8,
    iter_full:     4'd4,
    iter_half:     4'd4,
    iter_quarter:  4'd4
  };

  // POSE IN THE MOSAIC
  typedef struct packed {
    logic signed [15:0] c;       // Q2.14
    logic signed [15:0] s;       // Q2.14
    logic signed [31:0] ox;      // Q24.8
    logic signed [31:0] oy;      // Q24.8
  } pose_t;

  localparam pose_t POSE_FIRST = '{
    c:  16'sd16384,
    s:  16'sd0,
    ox: 32'sd16256,
    oy: 32'sd8064
  };

  // LEVELS
  localparam logic [1:0] LEVEL_QUARTER = 2'd0;
  localparam logic [1:0] LEVEL_HALF    = 2'd1;
  localparam logic [1:0] LEVEL_FULL    = 2'd2;

  // SAMPLE POINT FROM THE WARP GENERATOR, ONE PER LANE
  typedef struct packed {
    logic               en;      // lane carries a sample in this beat
    logic signed [31:0] qx;      // warped x, Q14 level pixels
    logic signed [31:0] qy;      // warped y, Q14 level pixels
    logic [6:0]         x;       // reference x (registration) or tile column (blend)
    logic [5:0]         y;       // reference y (registration) or tile row (blend)
  } lane_point_t;

  // LANE INPUT FROM THE FETCH UNIT, ONE PER LANE
  typedef struct packed {
    logic        en;
    logic        in_window;      // warped position inside the window
    logic [7:0]  t_c;            // reference T(x,y)
    logic [7:0]  t_xm;           // T(max(x-1,0),y)
    logic [7:0]  t_xp;           // T(min(x+1,W-1),y)
    logic [7:0]  t_ym;           // T(x,max(y-1,0))
    logic [7:0]  t_yp;           // T(x,min(y+1,H-1))
    logic [7:0]  i00;            // I(ix,iy)
    logic [7:0]  i10;            // I(ix+1,iy)
    logic [7:0]  i01;            // I(ix,iy+1)
    logic [7:0]  i11;            // I(ix+1,iy+1)
    logic [7:0]  fx;
    logic [7:0]  fy;
    logic [6:0]  ix;             // integer part when inside
    logic [5:0]  iy;
    logic [6:0]  x;
    logic [5:0]  y;
  } lane_input_t;

  // PRODUCTS OF ONE SAMPLE
  typedef struct packed {
    logic signed [16:0] a11;
    logic signed [16:0] a12;
    logic signed [25:0] a13;
    logic signed [16:0] a22;
    logic signed [25:0] a23;
    logic signed [32:0] a33;
    logic signed [21:0] b1;
    logic signed [21:0] b2;
    logic signed [29:0] b3;
  } products_t;

  // BLEND SAMPLE OF ONE LANE
  typedef struct packed {
    logic        en;
    logic        in_window;
    logic [11:0] s;              // Q8.4 bilinear value
    logic [6:0]  ix;
    logic [5:0]  iy;
    logic [6:0]  x;              // tile column
    logic [5:0]  y;              // tile row
  } blend_sample_t;

  // ACCUMULATED SYSTEM
  typedef struct packed {
    logic signed [47:0] h11;
    logic signed [47:0] h12;
    logic signed [47:0] h13;
    logic signed [47:0] h22;
    logic signed [47:0] h23;
    logic signed [47:0] h33;
    logic signed [47:0] b1;
    logic signed [47:0] b2;
    logic signed [47:0] b3;
    logic [13:0]        nvalid;
    logic [13:0]        nmasked;
  } system_t;

endpackage
