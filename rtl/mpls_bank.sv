module mpls_bank
  import mpls_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Request from the spine
  input  logic                        req_valid,
  input  logic [1:0]                  req_op,
  input  logic [7:0]                  req_bucket,
  input  logic [2:0]                  req_way,
  input  logic [KEY_W-1:0]            req_key,
  input  logic [PAYLOAD_W-1:0]        req_wdata,

  // Response to the spine
  output logic                        rsp_valid,
  output logic                        rsp_hit,
  output logic [2:0]                  rsp_way,
  output logic [2:0]                  rsp_err,
  output logic [PAYLOAD_W-1:0]        rsp_data,

  // Scan
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

endmodule
