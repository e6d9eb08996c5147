// Shared sizes and the pass tag layout.
package prach_pkg;

  localparam int LANES = 1;
  localparam int NZC   = 839;
  localparam int NFFT  = 1024;
  localparam int BEATS = 512;
  localparam int TAG_W = 16;

  // PASS TAG FIELDS
  localparam int TAG_OCCASION_LSB = 0;
  localparam int TAG_OCCASION_W   = 6;
  localparam int TAG_PASS         = 6;
  localparam int TAG_FIRST        = 7;
  localparam int TAG_FINAL        = 8;
  localparam int TAG_MODE8        = 9;
  localparam int TAG_PARITY       = 10;
  localparam int TAG_SHIFT_LSB    = 11;
  localparam int TAG_SHIFT_W      = 4;
  localparam int TAG_DRAIN        = 15;

  typedef struct packed {
    logic       drain;     // no spectrum, never accumulated
    logic [3:0] shift;     // profile shift of this pass
    logic       parity;    // occasion bit 0
    logic       mode8;
    logic       final_spectrum;
    logic       first_spectrum;
    logic       pass;
    logic [5:0] occasion;
  } pass_tag_t;

endpackage
