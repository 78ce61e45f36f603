// Shared widths, field positions and codes
package mpls_pkg;

  // Port widths
  localparam int HDR_W = 176;
  localparam int RES_W = 128;
  localparam int STAT_W = 96;
  localparam int PKT_W = 576;

  // Bank count as built
  // The design description of a build with another count defines MPLS_NUM_BANKS.
`ifdef MPLS_NUM_BANKS
  localparam int BUILT_BANKS = `MPLS_NUM_BANKS;
`else
  localparam int BUILT_BANKS = 8;
`endif

  // Scan chains per level
  localparam int BANK_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 16;

  // Table geometry
  localparam int WAYS = 8;
  localparam int BUCKETS = 256;
  localparam int WORD_W = 128;
  localparam int PAYLOAD_W = 120;
  localparam int CHECK_W = 8;
  localparam int KEY_W = 36;
  localparam int MAP_W = 32;

  // Bank request codes
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_COUNTERS = 2'd3;

  // Bank error flags
  localparam int ERR_CORRECTED = 0;
  localparam int ERR_UNCORRECTABLE = 1;
  localparam int ERR_DUPLICATE = 2;

endpackage
