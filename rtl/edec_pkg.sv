// Kunzum-EDEC shared parameters

package edec_pkg;

  // Array size
  localparam int COLUMNS = 10;
  localparam int BINS_PER_PASS = COLUMNS - 1;
  localparam int MIDDLE_BIN = (COLUMNS - 2) / 2;
  localparam int BASE_MAX = 257 - COLUMNS;

  // Record fields
  localparam int COMPONENTS = 3;
  localparam int WEIGHT_BITS = 12;
  localparam int MEAN_BITS = 16;
  localparam int INV_SCALE_BITS = 14;

  // Offsets and CDF values
  localparam int OFFSET_BITS = 24;
  localparam int PROBABILITY_BITS = 12;
  localparam int EDGE_BITS = 17;
  localparam int SCALE_LIMIT = 65280;

  // Buffers
  localparam int LOCATION_BITS = 19;
  localparam int LATENT_COUNT_BITS = 20;

endpackage
