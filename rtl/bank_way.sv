// One way of the bank: its SRAM, read data register, corrector and
// corrected-payload register, placed together in the way's channel. Both
// registers are clock gated and load only in the cycle after a read of this
// way.
module bank_way
  import mpls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Access
  input  logic                 read,
  input  logic                 write,
  input  logic [7:0]           bucket,
  input  logic [WORD_W-1:0]    write_word,

  // Last word read, corrected
  output logic [PAYLOAD_W-1:0] corrected_payload,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic              read_issued;
  logic              data_loaded;
  logic [WORD_W-1:0] sram_rdata;
  logic              data_clk;
  logic [WORD_W-1:0] data_word;
  logic              corrected_clk;
  logic [WORD_W-1:0] correct_word;
  logic              correct_single;
  logic              correct_double;

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      data_loaded <= 1'b0;
    end else begin
      read_issued <= read;
      data_loaded <= read_issued;
    end
  end

  // SRAM
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (bucket),
    .wdata (write_word),
    .rdata (sram_rdata)
  );

  // Read data register
  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= sram_rdata;
  end

  // Correction
  secded_correct u_correct (
    .word           (data_word),
    .corrected_word (correct_word),
    .corrected      (correct_single),
    .uncorrectable  (correct_double)
  );

  // Corrected-payload register
  clock_gate u_gate_corrected (
    .clk         (clk),
    .enable      (data_loaded),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_payload <= correct_word[PAYLOAD_W-1:0];
    corrected <= correct_single;
    uncorrectable <= correct_double;
  end

endmodule
