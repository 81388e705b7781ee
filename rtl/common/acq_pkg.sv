// ============================================================================
// acq_pkg.sv
// Shared sizes of the acquisition block
// ============================================================================

package acq_pkg;

  // ---------------------------------------------------------------- top
  localparam int NUM_LANES       = 8;
  localparam int NUM_SLOTS       = 16;
  localparam int SLOT_WORDS      = 256;
  localparam int WORD_WIDTH      = 128;
  localparam int ADDRESS_WIDTH   = 8;
  localparam int TIME_WIDTH      = 24;
  localparam int TAG_WIDTH       = 16;
  localparam int LENGTH_WIDTH    = 10;
  localparam int CARRIER_WIDTH   = 8;

  // ---------------------------------------------------------------- burst
  localparam int MIN_LENGTH      = 64;
  localparam int MAX_LENGTH      = 536;
  localparam int UW_SYMBOLS      = 32;
  localparam int UW_SPAN         = 64;
  localparam int PILOT_PERIOD    = 32;
  localparam int PILOT_SYMBOLS   = 4;

  // ---------------------------------------------------------------- correlator
  localparam int BINS_PER_CYCLE  = 8;
  localparam int NUM_BINS        = 32;
  localparam int NUM_PASSES      = (NUM_BINS + BINS_PER_CYCLE - 1) / BINS_PER_CYCLE;
  localparam int NUM_HYPOTHESES  = 512;
  localparam int NUM_SEGMENTS    = 8;
  localparam int SAMPLE_WIDTH    = 8;
  localparam int SEGMENT_WIDTH   = 11;
  localparam int ROTATED_WIDTH   = 12;
  localparam int CORRELATION_WIDTH = 14;
  localparam int METRIC_WIDTH    = 14;

  // ---------------------------------------------------------------- estimator and tracker
  localparam int PHASE_WIDTH     = 16;
  localparam int SOFT_WIDTH      = 10;
  localparam int TIMING_WIDTH    = 9;
  localparam int BIN_WIDTH       = 5;

endpackage
