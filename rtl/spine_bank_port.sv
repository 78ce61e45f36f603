// Request and response registers placed beside one bank.
// The request register takes the issue register across the long spine
// wire, and so does the write data register for a write to this bank,
// from the one write data register in the spine's middle. Every request
// port of the bank then starts at a register beside it, within the bank's
// 330 ps port budget. The response register keeps the part of the bank's response
// that the resolver reads. For a read of the upper half of a word, the
// payload bits 119:64 are moved down into the low bits here, so only 80
// data bits travel back to the middle.
module spine_bank_port
  import mpls_pkg::*;
  import spine_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // From the issue register
  input  logic                 issue_valid,
  input  request_t             issue,
  input  logic [PAYLOAD_W-1:0] write_data,

  // To the bank
  output logic                 req_valid,
  output logic [1:0]           req_op,
  output logic [7:0]           req_bucket,
  output logic [2:0]           req_way,
  output logic [KEY_W-1:0]     req_key,
  output logic [PAYLOAD_W-1:0] req_wdata,

  // From the bank
  input  logic                 rsp_valid,
  input  logic                 rsp_hit,
  input  logic [2:0]           rsp_way,
  input  logic [2:0]           rsp_err,
  input  logic [PAYLOAD_W-1:0] rsp_data,

  // To the gather stage
  output response_t            response
);

  request_t                  request;
  logic                      request_clock;
  logic                      response_clock;
  logic                      write_clock;
  logic [BANK_LATENCY:0]     upper_pipe;
  response_t                 response_next;

  // Request register
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock)
    request <= issue;

  always_ff @(posedge clk)
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= issue_valid;

  // Write data register
  // The middle register is loaded with the issue register and holds for
  // two edges, so it is stable when this bank's write request leaves the
  // issue register; the bank takes it at the next edge, with the request.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (issue_valid & (issue.op == OP_WRITE)),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock)
    req_wdata <= write_data;

  assign req_op = request.op;
  assign req_bucket = request.bucket;
  assign req_way = request.way;
  assign req_key = request.key;

  // Upper-half flag, aligned with the bank's response
  always_ff @(posedge clk)
    if (!rst_n)
      upper_pipe <= '0;
    else
      upper_pipe <= {upper_pipe[BANK_LATENCY-1:0], req_valid & request.read_upper};

  // Response register
  always_comb begin
    response_next.hit = rsp_hit;
    response_next.way = rsp_way;
    response_next.err = rsp_err;
    if (upper_pipe[BANK_LATENCY])
      response_next.data = {{(RESULT_FIELDS_W-(PAYLOAD_W-64)){1'b0}}, rsp_data[PAYLOAD_W-1:64]};
    else
      response_next.data = rsp_data[RESULT_FIELDS_W-1:0];
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock)
    response <= response_next;

endmodule
