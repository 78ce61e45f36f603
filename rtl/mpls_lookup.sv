module mpls_lookup
  import mpls_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_BANKS * BANK_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Header from the parser
  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HDR_W-1:0]       hdr_data,

  // Result to the header editor
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_W-1:0]       res_data,

  // Statistics record
  output logic                   stat_valid,
  input  logic                   stat_ready,
  output logic [STAT_W-1:0]      stat_data,

  // Packet data through-bus
  input  logic                   pkt_in_valid,
  input  logic [PKT_W-1:0]       pkt_in_data,
  output logic                   pkt_out_valid,
  output logic [PKT_W-1:0]       pkt_out_data,

  // Scan: top chains first, then each bank's
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
