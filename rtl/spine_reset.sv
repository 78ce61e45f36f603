// One register stage of the reset on its way from the pin to the logic
module spine_reset (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk)
    reset_out_n <= reset_in_n;

endmodule
