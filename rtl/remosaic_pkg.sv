package remosaic_pkg;

  // configuration set layout
  localparam int CFG_ENABLE = 0;
  localparam int CFG_MOTION_EN = 1;
  localparam int CFG_GAIN_R = 2;
  localparam int CFG_GAIN_G = 14;
  localparam int CFG_GAIN_B = 26;
  localparam int CFG_NOISE_GAIN = 38;
  localparam int CFG_NOISE_OFFSET = 46;
  localparam int CFG_ALPHA = 58;
  localparam int CFG_WSHIFT = 62;
  localparam int CFG_WTABLE = 65;
  localparam int CFG_W = 129;

  localparam logic [CFG_W-1:0] CFG_DEFAULT = {
    64'h11234567_89ABCDEF,
    3'd3,
    4'd4,
    12'd64,
    8'd16,
    12'd256,
    12'd256,
    12'd256,
    1'b1,
    1'b1
  };

  // status flags
  localparam int FLAG_ROW_SHORT = 0;
  localparam int FLAG_ROW_LONG = 1;
  localparam int FLAG_LINE_EARLY = 2;
  localparam int FLAG_VALID_STRAY = 3;
  localparam int FLAG_LINE_STRAY = 4;
  localparam int FLAG_FRAME_IN_ROW = 5;
  localparam int FLAG_FRAME_LONG = 6;
  localparam int FLAG_FRAME_ODD = 7;
  localparam int FLAG_FRAME_SHORT = 8;
  localparam int FLAG_FRAME_DROPPED = 9;
  localparam int FLAG_W = 10;

  // frame geometry
  localparam int BEATS_PER_ROW = 640;
  localparam int MAX_ROWS = 1440;
  localparam int MIN_ROWS = 8;

endpackage
