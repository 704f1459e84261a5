package attock_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int PATHS = 12;
  localparam int SAMPLES = 2048;
  localparam int WORDS = 512;

  // path table fields
  localparam int OFFSET_BITS = 9;
  localparam int DELAY_BITS = 12;
  localparam int PN_BITS = 15;

  // number formats
  localparam int SAMPLE_BITS = 8;
  localparam int SYMBOL_BITS = 14;
  localparam int STATE_BITS = 21;
  localparam int ESTIMATE_BITS = 10;
  localparam int SHAPED_BITS = 14;
  localparam int PRODUCT_BITS = 25;
  localparam int SUM_BITS = 16;
  localparam int ROUND_SHIFT = 9;

  // pipeline depths in advance cycles, set by the lane and lane-sum designs
  localparam int LANE_DEPTH = 3;
  localparam int LANE_SUM_DEPTH = 2;

  // ring
  localparam int RING_DELAY = 8;
  localparam int FRAME_BYTES = 8;

endpackage
