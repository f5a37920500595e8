// Toubkal-EWC package

package ewc_pkg;

  // sizing
  parameter int LANES = 32;
  parameter int ROW_CYCLES = 32 / LANES;
  parameter int TOKEN_CYCLES = 8 * ROW_CYCLES;

  // widths and counts
  parameter int SCORE_W = 21;
  parameter int SLICES = 8;
  parameter int SLOTS = 64;
  parameter int BEATS = 32;

endpackage
