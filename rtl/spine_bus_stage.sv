// One register stage of the packet data through-bus.
// The valid flop is neither reset nor gated, so the bus keeps running
// through reset and the clear. The data register loads only with a valid
// word and otherwise holds its last value.
module spine_bus_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clock;

  always_ff @(posedge clk)
    out_valid <= in_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock)
    out_data <= in_data;

endmodule
