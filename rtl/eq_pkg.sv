// ----------------------------------------------------------------------
// eq_pkg.sv
// Shared sizes of the equalizer
// ----------------------------------------------------------------------

package eq_pkg;

  // FFE size, 4 to 6 taps
  localparam int FFE_TAPS = 4;

  // word and sample sizes
  localparam int SYMBOLS      = 22;
  localparam int HALF_SYMBOLS = 11;
  localparam int SAMPLE_BITS  = 5;
  localparam int WORD_BITS    = SYMBOLS * SAMPLE_BITS;

  // record fields
  localparam int RECORD_BITS = 64;
  localparam int TAP_BITS    = 8;
  localparam int PHASE_BITS  = 7;
  localparam int ONU_BITS    = 8;
  localparam int PRE_BITS    = 6;
  localparam int WIN_BITS    = 3;
  localparam int PORTS       = 8;

endpackage
