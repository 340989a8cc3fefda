// ----------------------------------------------------------------------------
// dpd_pkg.sv : sizes and field layouts shared by both levels
// ----------------------------------------------------------------------------
package dpd_pkg;

  // sizing
  localparam int TAPS        = 4;
  localparam int LANES       = 8;
  localparam int GAIN_BITS   = 28;
  localparam int FETCH_BITS  = GAIN_BITS * TAPS;
  localparam int WORD_BITS   = GAIN_BITS * 4;

  // kernel store
  localparam int SETS        = 64;
  localparam int ENTRIES     = 64;
  localparam int BANKS       = 16;

  // scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS  = 16;
  localparam int ALL_CHAINS  = TOP_CHAINS + LANES * LANE_CHAINS;

  // ring
  localparam logic [7:0] RING_NODE_ID = 8'h5d;

endpackage
