// Hsiao (128,120) syndrome, single-bit correction and error flags of a stored word
module secded_correct
  import mpls_pkg::*;
  import secded_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  output logic [WORD_W-1:0] corrected_word,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [CHECK_W-1:0] computed_check;
  logic [CHECK_W-1:0] syndrome;
  logic [15:0]        low_match;
  logic [15:0]        high_match;
  logic [WORD_W-1:0]  flip;

  // Syndrome
  secded_encode u_encode (
    .payload (word[PAYLOAD_W-1:0]),
    .check   (computed_check)
  );

  assign syndrome = word[WORD_W-1:PAYLOAD_W] ^ computed_check;

  // Syndrome decode by nibble
  for (genvar i = 0; i < 16; i++) begin : g_nibble
    assign low_match[i] = syndrome[3:0] == 4'(i);
    assign high_match[i] = syndrome[7:4] == 4'(i);
  end

  // Flip the bit whose column equals the syndrome
  for (genvar j = 0; j < WORD_W; j++) begin : g_flip
    assign flip[j] = low_match[COLUMNS[j][3:0]] & high_match[COLUMNS[j][7:4]];
  end

  assign corrected_word = word ^ flip;

  // Odd syndromes are all columns, even nonzero ones are double errors
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
