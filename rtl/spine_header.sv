// Header register, classification and the map-stage register.
// A header taken at edge 0 is classified and its command decoded in the
// following cycle, while the context map is addressed, and everything that
// later stages need is registered at edge 1 beside the map read. CONTEXT is
// written from the header register, so the header taken right after the
// command is classified with the new value. Each entry's compare with label
// 3 is registered at edge 1 as well, for the hash stage to select.
module spine_header
  import mpls_pkg::*;
  import spine_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int UPPER_W = bank_hash_bits(NUM_BANKS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Header port
  input  logic                               accept,
  input  header_t                            header_in,

  // Context map access
  output logic                               map_lookup,
  output logic [ENTRIES-1:0]                 map_present,
  output logic [ENTRIES-1:0][7:0]            map_index,
  output logic                               map_command,
  output logic                               map_command_write,
  output logic [1:0]                         map_command_copy,
  output logic [7:0]                         map_command_index,
  output logic [MAP_W-1:0]                   map_command_data,

  // Map stage
  output logic                               stage_valid,
  output map_stage_t                         stage,
  output logic [ENTRIES-1:0][UPPER_W-1:0]    label_upper,
  output logic [ENTRIES-1:0][7:0]            label_bucket,
  output logic [ENTRIES-1:0]                 implicit_null
);

  header_t                          header;
  logic                             header_valid;
  logic                             header_clock;
  logic                             stage_clock;
  logic [CONTEXT_W-1:0]             context_register;

  logic [ENTRIES-1:0]               ordinary;
  logic [ENTRIES-1:0]               consumed;
  logic [2:0]                       pop_count;
  logic                             early;
  logic [3:0]                       early_action;
  logic [2:0]                       tc;
  logic [7:0]                       ttl;

  logic [1:0]                       status;
  logic                             map_access;
  logic                             map_write;
  logic                             map_read;
  logic                             context_write;
  logic [CONTEXT_W-1:0]             register_word;
  logic                             bank_request;
  logic [1:0]                       bank_op;
  logic [8:0]                       command_key;
  logic                             read_upper;

  map_stage_t                       stage_next;
  logic [ENTRIES-1:0][UPPER_W-1:0]  upper_next;
  logic [ENTRIES-1:0][7:0]          bucket_next;
  logic [ENTRIES-1:0]               implicit_null_next;

  // Header register
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock)
    header <= header_in;

  always_ff @(posedge clk)
    if (!rst_n)
      header_valid <= 1'b0;
    else
      header_valid <= accept;

  // Classes
  spine_classify u_classify (
    .entries          (header.data),
    .ingress          (header.address[7:0]),
    .context_register (context_register),
    .present          (map_present),
    .ordinary         (ordinary),
    .consumed         (consumed),
    .pop_count        (pop_count),
    .early            (early),
    .early_action     (early_action),
    .tc               (tc),
    .ttl              (ttl),
    .map_index        (map_index)
  );

  // Command decode
  spine_command #(
    .NUM_BANKS (NUM_BANKS)
  ) u_command (
    .opcode           (header.opcode),
    .bank             (header.address[14:12]),
    .register_index   (header.address[7:0]),
    .upper_half       (header.address[16]),
    .check_bits       (header.data[127:120]),
    .context_register (context_register),
    .status           (status),
    .map_access       (map_access),
    .map_write        (map_write),
    .map_read         (map_read),
    .context_write    (context_write),
    .register_word    (register_word),
    .bank_request     (bank_request),
    .bank_op          (bank_op),
    .command_key      (command_key),
    .read_upper       (read_upper)
  );

  // CONTEXT register
  always_ff @(posedge clk)
    if (!rst_n)
      context_register <= '0;
    else if (header_valid && header.command && context_write)
      context_register <= header.data[CONTEXT_W-1:0];

  // Context map access
  assign map_lookup = header_valid & ~header.command;
  assign map_command = header_valid & header.command & map_access;
  assign map_command_write = map_write;
  assign map_command_copy = header.address[9:8];
  assign map_command_index = header.address[7:0];
  assign map_command_data = header.data[MAP_W-1:0];

  // Label part of each key hash
  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      logic [KEY_W-1:0] key;
      key = {{TABLE_ID_W{1'b0}}, header.data[32*i+12 +: LABEL_W]};
      for (int n = 0; n < UPPER_W; n++)
        upper_next[i][n] = key_hash_bit(key, 5'(32 - UPPER_W + n));
      for (int n = 0; n < 8; n++)
        bucket_next[i][n] = key_hash_bit(key, 5'(n));
    end

  // Map-stage register
  always_comb begin
    stage_next.opcode = header.opcode;
    stage_next.command = header.command;
    stage_next.tag = header.tag;
    stage_next.address = header.address;
    stage_next.data = header.data;
    stage_next.ordinary = ordinary;
    stage_next.consumed = consumed;
    stage_next.pop_count = pop_count;
    stage_next.early = early;
    stage_next.early_action = early_action;
    stage_next.tc = tc;
    stage_next.ttl = ttl;
    stage_next.status = status;
    stage_next.bank_request = bank_request;
    stage_next.bank_op = bank_op;
    stage_next.command_key = command_key;
    stage_next.read_upper = read_upper;
    stage_next.map_read = map_read;
    stage_next.register_word = register_word;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage <= stage_next;
    label_upper <= upper_next;
    label_bucket <= bucket_next;
  end

  // Implicit null compares
  // These flops take the plain clock, with no enable or reset, to match the
  // spare flops of the metal fix. They follow the header register, which
  // changes only on accept, so they hold the compares of the header in stage
  // in every cycle that stage_valid is set.
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      implicit_null_next[i] = header.data[32*i+12 +: LABEL_W] == LABEL_IMPLICIT_NULL;

  always_ff @(posedge clk)
    implicit_null <= implicit_null_next;

  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= header_valid;

endmodule
