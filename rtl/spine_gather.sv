// Result gathering at one fixed latency.
// The descriptor of each issue cycle is delayed by the round trip to the
// response registers, so it meets that cycle's responses. It names the one
// bank whose response the packet needs (the terminating entry's lookup or
// the command's request), and its last flag marks the packet complete.
module spine_gather
  import spine_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  descriptor_t                 descriptor,
  input  response_t [NUM_BANKS-1:0]   response,

  output logic                        complete,
  output response_t                   gathered
);

  // Edges from the issue register to the response register, which are the
  // request register, the bank's input register and latency, and the
  // response register
  localparam int ROUND_TRIP = BANK_LATENCY + 3;

  descriptor_t [ROUND_TRIP-1:0] descriptor_pipe;
  descriptor_t                  arriving;
  logic                         gather_clock;

  always_ff @(posedge clk)
    if (!rst_n)
      descriptor_pipe <= '0;
    else
      descriptor_pipe <= {descriptor_pipe[ROUND_TRIP-2:0], descriptor};

  assign arriving = descriptor_pipe[ROUND_TRIP-1];

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (arriving.capture),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock)
    gathered <= response[arriving.bank];

  always_ff @(posedge clk)
    if (!rst_n)
      complete <= 1'b0;
    else
      complete <= arriving.last;

endmodule
