`timescale 1ns/1ps

// Shift through every scan chain of a stitched netlist, from an unknown state
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int SHIFTS = 2 * LONGEST + 32;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Pattern of each chain
  // A 16-bit LFSR started from the chain's own seed, so that every chain carries a different
  // sequence and a bit that arrives one edge early or late, or from another chain, is seen.
  bit [15:0] lfsr [CHAINS];
  bit        sent [CHAINS][SHIFTS];

  function automatic bit [15:0] lfsr_next(bit [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  int errors = 0;
  int unknown_start = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = (16'hACE1 ^ 16'(chain * 40503)) | 16'd1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      // Drive this edge's bits mid-cycle
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        sent[chain][edge_index] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      // Compare just before the edge: the bit sent LENGTH edges ago, inverted by an odd chain
      #(PERIOD_NS / 2 - 0.1);
      if (edge_index == 0)
        for (int chain = 0; chain < CHAINS; chain++)
          unknown_start += $isunknown(scan_out[chain]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain]) begin
          automatic logic expected = sent[chain][edge_index - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: scan_out is %b before edge %0d, expected %b", chain, scan_out[chain],
                       edge_index, expected);
            mismatches[chain]++;
            errors++;
          end
          checked[chain]++;
        end
      end
      @(posedge clk);
      #(PERIOD_NS / 2);
    end

    $display("%0d of %0d scan outputs unknown before the first edge", unknown_start, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%s chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", mismatches[chain] ? "FAIL" : "PASS",
               chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
