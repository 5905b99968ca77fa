// Shared sizes and constants of the despreader.
package tucana_pkg;

  // CODE AND SAMPLE GRID
  localparam int CHIPS          = 1023;
  localparam int HALF_CHIPS     = 2046;
  localparam int SNAPSHOT_WORDS = 512;
  localparam int LONG_PERIODS   = 256;

  // FIXED-POINT FORMATS
  // Code phase, Q11.21 half-chips in [0, 2046 * 2^21)
  localparam logic [31:0] CODE_PERIOD_Q21 = 32'd4290772992;
  // Nominal code rate, one half-chip per sample in Q1.31
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h8000_0000;

  // WIDTHS
  localparam int SAMPLE_BITS = 4;
  localparam int DUMP_BITS   = 24;
  localparam int COUNT_BITS  = 32;
  localparam int PHASE_BITS  = 11;
  localparam int BIN_BITS    = 6;
  localparam int PASS_BITS   = 7;

endpackage
