// MPLS incoming label lookup with its header port, context maps, hash and
// issue, table banks, resolver, output queues and packet data through-bus.
// Every bank is reached through request and response registers beside it,
// so a header taken at edge 0 without bank conflicts shows its result from
// edge 14 whichever banks its entries use. The reset pin is registered at
// the north edge for the spine and again beside each bank pair for the
// banks, so no reset path has to cross the die in part of a cycle.
module mpls_lookup
  import mpls_pkg::*;
#(
  parameter int NUM_BANKS = BUILT_BANKS,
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

  import spine_pkg::*;

  localparam int UPPER_W = bank_hash_bits(NUM_BANKS);
  localparam int PAIRS = (NUM_BANKS + 1) / 2;

  logic                                  spine_rst_n;
  logic [PAIRS-1:0]                      pair_rst_n;

  logic                                  accept;
  logic                                  clearing;
  logic                                  issue_pop;
  logic                                  result_credit_return;
  logic                                  stat_credit_return;

  logic                                  map_lookup;
  logic [ENTRIES-1:0]                    map_present;
  logic [ENTRIES-1:0][7:0]               map_index;
  logic                                  map_command;
  logic                                  map_command_write;
  logic [1:0]                            map_command_copy;
  logic [7:0]                            map_command_index;
  logic [MAP_W-1:0]                      map_command_data;
  logic [ENTRIES-1:0][MAP_W-1:0]         map_entry;

  logic                                  stage_valid;
  map_stage_t                            stage;
  logic [ENTRIES-1:0][UPPER_W-1:0]       label_upper;
  logic [ENTRIES-1:0][7:0]               label_bucket;
  logic [ENTRIES-1:0]                    implicit_null;
  issue_entry_t                          issue_entry;
  side_entry_t                           side_entry;

  logic [NUM_BANKS-1:0]                  request_valid;
  request_t [NUM_BANKS-1:0]              request;
  logic [PAYLOAD_W-1:0]                  write_data;
  descriptor_t                           descriptor;
  response_t [NUM_BANKS-1:0]             response;

  logic                                  complete;
  response_t                             gathered;
  logic                                  result_valid;
  logic [RES_W-1:0]                      result_data;
  logic                                  stat_record_valid;
  logic [STAT_W-1:0]                     stat_record;

  logic                                  bus_middle_valid;
  logic [PKT_W-1:0]                      bus_middle_data;

  // Spine reset register at the north edge
  spine_reset u_spine_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (spine_rst_n)
  );

  // Bank reset registers, one beside each pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : bank_pair
    spine_reset u_pair_reset (
      .clk         (clk),
      .reset_in_n  (spine_rst_n),
      .reset_out_n (pair_rst_n[pair])
    );
  end

  // Header acceptance
  spine_admission u_admission (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .rst_n_pin            (rst_n),
    .hdr_valid            (hdr_valid),
    .hdr_command          (hdr_data[168]),
    .hdr_ready            (hdr_ready),
    .accept               (accept),
    .clearing             (clearing),
    .issue_pop            (issue_pop),
    .result_credit_return (result_credit_return),
    .stat_credit_return   (stat_credit_return)
  );

  // Header register, classes and map stage
  spine_header #(
    .NUM_BANKS (NUM_BANKS)
  ) u_header (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .scan_en           (scan_en),
    .accept            (accept),
    .header_in         ({hdr_data[175:172], hdr_data[168:0]}),
    .map_lookup        (map_lookup),
    .map_present       (map_present),
    .map_index         (map_index),
    .map_command       (map_command),
    .map_command_write (map_command_write),
    .map_command_copy  (map_command_copy),
    .map_command_index (map_command_index),
    .map_command_data  (map_command_data),
    .stage_valid       (stage_valid),
    .stage             (stage),
    .label_upper       (label_upper),
    .label_bucket      (label_bucket),
    .implicit_null     (implicit_null)
  );

  // Context map
  spine_context_map u_context_map (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .lookup        (map_lookup),
    .present       (map_present),
    .index         (map_index),
    .command       (map_command),
    .command_write (map_command_write),
    .command_copy  (map_command_copy),
    .command_index (map_command_index),
    .command_data  (map_command_data),
    .entry         (map_entry),
    .clearing      (clearing)
  );

  // Hash, bank and bucket
  spine_hash #(
    .NUM_BANKS (NUM_BANKS)
  ) u_hash (
    .stage         (stage),
    .label_upper   (label_upper),
    .label_bucket  (label_bucket),
    .map_entry     (map_entry),
    .implicit_null (implicit_null),
    .issue_entry   (issue_entry),
    .side_entry    (side_entry)
  );

  // Issue queue and scheduler
  spine_issue #(
    .NUM_BANKS (NUM_BANKS)
  ) u_issue (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .push          (stage_valid),
    .entry         (issue_entry),
    .pop           (issue_pop),
    .request_valid (request_valid),
    .request       (request),
    .write_data    (write_data),
    .descriptor    (descriptor)
  );

  // Banks with their request and response registers
  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    logic                 req_valid;
    logic [1:0]           req_op;
    logic [7:0]           req_bucket;
    logic [2:0]           req_way;
    logic [KEY_W-1:0]     req_key;
    logic [PAYLOAD_W-1:0] req_wdata;
    logic                 rsp_valid;
    logic                 rsp_hit;
    logic [2:0]           rsp_way;
    logic [2:0]           rsp_err;
    logic [PAYLOAD_W-1:0] rsp_data;

    spine_bank_port u_port (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .scan_en     (scan_en),
      .issue_valid (request_valid[b]),
      .issue       (request[b]),
      .write_data  (write_data),
      .req_valid   (req_valid),
      .req_op      (req_op),
      .req_bucket  (req_bucket),
      .req_way     (req_way),
      .req_key     (req_key),
      .req_wdata   (req_wdata),
      .rsp_valid   (rsp_valid),
      .rsp_hit     (rsp_hit),
      .rsp_way     (rsp_way),
      .rsp_err     (rsp_err),
      .rsp_data    (rsp_data),
      .response    (response[b])
    );

    mpls_bank u_bank (
      .clk        (clk),
      .rst_n      (pair_rst_n[b/2]),
      .req_valid  (req_valid),
      .req_op     (req_op),
      .req_bucket (req_bucket),
      .req_way    (req_way),
      .req_key    (req_key),
      .req_wdata  (req_wdata),
      .rsp_valid  (rsp_valid),
      .rsp_hit    (rsp_hit),
      .rsp_way    (rsp_way),
      .rsp_err    (rsp_err),
      .rsp_data   (rsp_data),
      .scan_en    (scan_en),
      .scan_in    (scan_in[TOP_SCAN_CHAINS + b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
      .scan_out   (scan_out[TOP_SCAN_CHAINS + b*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
    );
  end

  // Result gathering
  spine_gather #(
    .NUM_BANKS (NUM_BANKS)
  ) u_gather (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .descriptor (descriptor),
    .response   (response),
    .complete   (complete),
    .gathered   (gathered)
  );

  // Resolver
  spine_resolver u_resolver (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .push         (stage_valid),
    .side_in      (side_entry),
    .complete     (complete),
    .gathered     (gathered),
    .result_valid (result_valid),
    .result_data  (result_data),
    .stat_valid   (stat_record_valid),
    .stat_data    (stat_record)
  );

  // Result and statistics queues
  spine_output_queue #(
    .WIDTH (RES_W),
    .DEPTH (OUTPUT_DEPTH)
  ) u_result_queue (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .in_valid      (result_valid),
    .in_data       (result_data),
    .out_valid     (res_valid),
    .out_ready     (res_ready),
    .out_data      (res_data),
    .credit_return (result_credit_return)
  );

  spine_output_queue #(
    .WIDTH (STAT_W),
    .DEPTH (OUTPUT_DEPTH)
  ) u_stat_queue (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .in_valid      (stat_record_valid),
    .in_data       (stat_record),
    .out_valid     (stat_valid),
    .out_ready     (stat_ready),
    .out_data      (stat_data),
    .credit_return (stat_credit_return)
  );

  // Packet data through-bus
  spine_bus_stage #(
    .WIDTH (PKT_W)
  ) u_bus_stage1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (pkt_in_valid),
    .in_data   (pkt_in_data),
    .out_valid (bus_middle_valid),
    .out_data  (bus_middle_data)
  );

  spine_bus_stage #(
    .WIDTH (PKT_W)
  ) u_bus_stage2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (bus_middle_valid),
    .in_data   (bus_middle_data),
    .out_valid (pkt_out_valid),
    .out_data  (pkt_out_data)
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Reserved header bits and the top's scan inputs are not read
  logic [TOP_SCAN_CHAINS+2:0] unused_inputs;

  assign unused_inputs = {hdr_data[171:169], scan_in[TOP_SCAN_CHAINS-1:0]};

endmodule
