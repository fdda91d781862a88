// Arete-DM parameters

package dm_pkg;

  localparam int LANES = 12;
  localparam int LANE_BITS = 4;
  localparam int PAY_MAX = 112;
  localparam int WORD_BITS = 128;
  localparam int PAY_BITS_WIDTH = 7;
  localparam int FWD_ENTRY_BITS = 10;

endpackage
