// Stowe-SCR package

package scr_pkg;

  // Transform length, 64 to 128
  localparam int POINTS = 64;

  // Sizes that follow from the transform length
  localparam int ADVANCE = 3 * POINTS / 4;
  localparam int OVERLAP = POINTS / 4;
  localparam int SLOTS = POINTS / 8;
  localparam int PERIOD = 9 * POINTS;
  localparam int HALF = POINTS / 2;

  localparam int CYCLE_BITS = $clog2(PERIOD);
  localparam int POINT_BITS = $clog2(POINTS);
  localparam int HALF_BITS = $clog2(HALF);
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Word widths
  localparam int IN_BITS = 16;
  localparam int LANE_BITS = 17;
  localparam int TX_BITS = 12;
  localparam int GAIN_BITS = 12;

  // Crossbar latency, bank address to engine input
  localparam int XBAR_LATENCY = 5;

  // Engine depth beyond the delay lines
  localparam int ENGINE_DEPTH = 15;

  // Input buffer latency, read address to engine input
  localparam int IBUF_LATENCY = 3;

  // Enables are sampled at this period cycle
  localparam int SAMPLE_CYCLE = PERIOD - 8;

  // Gain table reserved for crossbar reads
  localparam int GAIN_BUSY_FIRST = 5 * POINTS - XBAR_LATENCY;
  localparam int GAIN_BUSY_LAST = 9 * POINTS - XBAR_LATENCY - 1;

  // Map entry: route, receive beam, receive slot
  localparam int MAP_BITS = 3 + SLOT_BITS;

endpackage
