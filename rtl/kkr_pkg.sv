// Sizes shared by the lane and its tiles.
package kkr_pkg;

  localparam int N = 23;                 // Hilbert length, 4j+3 in 23..47
  localparam int HALO = (N - 1) / 2;     // log values on each side of a tile's six
  localparam int TAPS = (N + 1) / 4;     // nonzero taps on each side

  localparam int TILES = 8;
  localparam int LANES = 6;              // samples per tile
  localparam int SAMPLES = TILES * LANES;

  localparam int SAMPLE_WIDTH = 8;
  localparam int LOG_WIDTH = 10;
  localparam int PHASE_WIDTH = 12;
  localparam int MAG_WIDTH = 10;
  localparam int FIELD_WIDTH = 10;
  localparam int AMP_WIDTH = 15;
  localparam int MEAN_WIDTH = 14;

  localparam int TILE_CHAINS = 8;
  localparam int LANE_CHAINS = TILE_CHAINS + 2;

endpackage
