// Table IDs, key hash, bank and bucket of every entry.
// The hash is linear, so the label part comes registered from the header
// stage and only the table-ID part follows the map read here, which keeps
// this SRAM-to-register path short. The results are written into the issue
// queue and the resolver's side queue at edge 2. A terminating entry with
// label 3 joins the early results here, from compares registered beside the
// map stage, which keeps the classify stage's timing as it was.
module spine_hash
  import mpls_pkg::*;
  import spine_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int UPPER_W = bank_hash_bits(NUM_BANKS)
) (
  input  map_stage_t                           stage,
  input  logic [ENTRIES-1:0][UPPER_W-1:0]      label_upper,
  input  logic [ENTRIES-1:0][7:0]              label_bucket,
  input  logic [ENTRIES-1:0][MAP_W-1:0]        map_entry,
  input  logic [ENTRIES-1:0]                   implicit_null,

  output issue_entry_t                         issue_entry,
  output side_entry_t                          side_entry
);

  logic [ENTRIES-1:0][TABLE_ID_W-1:0] table_id;
  logic [ENTRIES-1:0]                 map_valid;
  logic [ENTRIES-1:0][BANK_W-1:0]     bank;
  logic [ENTRIES-1:0][7:0]            bucket;
  logic [ENTRIES-1:0]                 lookup;
  logic [1:0]                         term;
  logic                               term_lookup;
  logic [BANK_W-1:0]                  command_bank;
  logic [MAP_W-1:0]                   map_word;

  // Key hash, bank and bucket
  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      logic [KEY_W-1:0] key;
      logic [15:0]      upper;
      table_id[i] = map_entry[i][TABLE_ID_W-1:0];
      map_valid[i] = map_entry[i][31];
      key = {table_id[i], {LABEL_W{1'b0}}};
      upper = '0;
      for (int n = 0; n < UPPER_W; n++)
        upper[16 - UPPER_W + n] = label_upper[i][n] ^ key_hash_bit(key, 5'(32 - UPPER_W + n));
      bank[i] = BANK_W'((32'(upper) * NUM_BANKS) >> 16);
      for (int n = 0; n < 8; n++)
        bucket[i][n] = label_bucket[i][n] ^ key_hash_bit(key, 5'(n));
    end

  // Lookups
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      lookup[i] = stage.ordinary[i] & map_valid[i];

  // Terminating entry
  assign term = stage.pop_count[1:0];
  assign term_lookup = ~stage.pop_count[2] & lookup[term];

  // Issue queue entry
  assign command_bank = stage.address[14:12];

  always_comb begin
    issue_entry.command = stage.command;
    issue_entry.table_id = table_id;
    issue_entry.data = stage.data;
    issue_entry.command_key = stage.command_key;
    issue_entry.bank = bank;
    issue_entry.bucket = bucket;
    if (stage.command) begin
      issue_entry.op = stage.bank_op;
      issue_entry.read_upper = stage.read_upper;
      issue_entry.way = stage.address[10:8];
      issue_entry.request = {{(ENTRIES-1){1'b0}}, stage.bank_request};
      issue_entry.bank[0] = command_bank;
      issue_entry.bucket[0] = stage.address[7:0];
      issue_entry.capture = stage.bank_request;
      issue_entry.capture_slot = 2'd0;
    end else begin
      issue_entry.op = OP_LOOKUP;
      issue_entry.read_upper = 1'b0;
      issue_entry.way = 3'd0;
      issue_entry.request = lookup;
      issue_entry.capture = term_lookup;
      issue_entry.capture_slot = term;
    end
  end

  // Resolver side entry
  assign map_word = map_entry[stage.address[9:8]];

  always_comb begin
    side_entry.command = stage.command;
    side_entry.tag = stage.tag;
    side_entry.length = stage.address[23:8];
    side_entry.tc = stage.tc;
    side_entry.ttl = stage.ttl;
    side_entry.pop_count = stage.pop_count;
    side_entry.early = stage.early | implicit_null[term];
    side_entry.early_action = stage.early_action;
    side_entry.captured = term_lookup;
    side_entry.consumed = stage.consumed;
    side_entry.bank = bank;
    side_entry.bucket = bucket;
    side_entry.opcode = stage.opcode;
    side_entry.status = stage.status;
    side_entry.bank_reply = stage.bank_request & (stage.bank_op inside {OP_READ, OP_COUNTERS});
    side_entry.word_read = stage.bank_request & (stage.bank_op == OP_READ);
    if (stage.map_read)
      side_entry.read_word = map_word;
    else
      side_entry.read_word = {{(32-CONTEXT_W){1'b0}}, stage.register_word};
  end

endmodule
