// Result gathering at one fixed latency.
// The descriptor of each issue cycle is delayed by the round trip to the
// response registers, so it meets that cycle's responses. It names the one
// bank whose response the packet needs (the terminating entry's lookup or
// the command's request), and its last flag marks the packet complete. The
// bank number is read only as wide as the bank count needs, over the
// responses padded to a power of two, so that no bank count reads past the
// last response.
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

  localparam int SELECT_W = $clog2(NUM_BANKS);
  localparam int SLOTS = 1 << SELECT_W;

  descriptor_t [ROUND_TRIP-1:0] descriptor_pipe;
  descriptor_t                  arriving;
  logic                         gather_clock;
  logic [SELECT_W-1:0]          select;
  response_t [SLOTS-1:0]        slot;

  always_ff @(posedge clk)
    if (!rst_n)
      descriptor_pipe <= '0;
    else
      descriptor_pipe <= {descriptor_pipe[ROUND_TRIP-2:0], descriptor};

  assign arriving = descriptor_pipe[ROUND_TRIP-1];

  // Responses by bank number
  // With five to seven banks the slots above the last bank hold zero. A
  // captured number is always below the bank count.
  assign select = arriving.bank[SELECT_W-1:0];

  for (genvar s = 0; s < SLOTS; s++) begin : response_slot
    if (s < NUM_BANKS) begin : bank_response
      assign slot[s] = response[s];
    end else begin : no_bank
      assign slot[s] = '0;
    end
  end

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (arriving.capture),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock)
    gathered <= slot[select];

  always_ff @(posedge clk)
    if (!rst_n)
      complete <= 1'b0;
    else
      complete <= arriving.last;

endmodule
