package vbs_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int TILES = 8;

  // histogram
  localparam int BINS = 1024;
  localparam int NEAR_BINS = 128;
  localparam int FLOOR_FIRST = 768;
  localparam int BIN_W = 16;
  localparam int BEATS = 128;
  localparam int WORDS = 64;
  localparam int WORD_W = 256;
  localparam int GROUPS = (NEAR_BINS + LANES - 1) / LANES;

  // fit
  localparam int ITERATIONS = 4;
  localparam int ACC_W = 40;
  localparam int F_W = 24;
  localparam int A_W = 20;
  localparam int K_W = 16;
  localparam int E_W = 16;
  localparam int MAN_W = 16;
  localparam int EXP_W = 10;

  // cfar
  localparam int REF_BINS = 16;
  localparam int GUARD_BINS = 2;
  localparam int PEAKS = 4;
  localparam int Y_W = 17;

  // result record
  localparam int RESULT_BEATS = 4;
  localparam int CHANNEL_W = 8;
  localparam int FLAGS_W = 2;

  // abort causes
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_SATURATION = 2'd1;
  localparam logic [1:0] CAUSE_DETERMINANT = 2'd2;
  localparam logic [1:0] CAUSE_RANGE = 2'd3;

  // register defaults
  localparam logic [7:0] CFAR_SCALE_RESET = 8'h30;
  localparam logic [15:0] CFAR_MIN_RESET = 16'h0010;
  localparam logic [19:0] A_MIN_RESET = 20'h00010;
  localparam logic [19:0] A_MAX_RESET = 20'hFFFFF;
  localparam logic [15:0] K_MIN_RESET = 16'h0020;
  localparam logic [15:0] K_MAX_RESET = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h5642_5301;

endpackage
