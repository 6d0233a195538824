package dnr_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int SPAN = 2 * LANES + 6;
  localparam int SLOTS = 16;
  localparam int TILE_ROWS = 8;

  // stripe geometry
  localparam int MAX_WIDTH = 768;
  localparam int WIDTH_BITS = 10;
  localparam int HEIGHT_BITS = 12;
  localparam int LB_MACROS = 10;
  localparam int LB_WORDS = 128;
  localparam int LB_SAMPLES = 6;
  localparam int STORE_MACROS = 8;
  localparam int STORE_WORDS = 256;
  localparam int STORE_SUMS = 3;

  // sample and sum formats
  localparam int SAMPLE_BITS = 10;
  localparam int COEF_BITS = 16;
  localparam int RECON_BITS = 13;
  localparam int WEIGHT_BITS = 7;
  localparam int WX_BITS = 19;
  localparam int SW_BITS = 11;
  localparam int S_BITS = 23;
  localparam int SUM_BITS = SW_BITS + S_BITS;
  localparam int THRESHOLD_BITS = 16;
  localparam int QP_BITS = 6;
  localparam int QP_ENTRIES = 64;

  // transform lane, row 0 in to row 0 out, input register included
  localparam int LANE_LATENCY = 31;

endpackage
