// Hsiao (128,120) check bits of a payload
module secded_encode
  import mpls_pkg::*;
  import secded_pkg::*;
(
  input  logic [PAYLOAD_W-1:0] payload,
  output logic [CHECK_W-1:0]   check
);

  for (genvar k = 0; k < CHECK_W; k++) begin : g_check
    assign check[k] = ^(payload & ROWS[k]);
  end

endmodule
