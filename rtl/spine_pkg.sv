// Codes, records and the key hash shared by the spine's units
package spine_pkg;

  import mpls_pkg::*;

  // Stack and table
  localparam int ENTRIES = 4;
  localparam int LABEL_W = 20;
  localparam int TABLE_ID_W = 16;
  localparam int BANK_W = 3;
  localparam int RESULT_FIELDS_W = 80;
  localparam int CONTEXT_W = 13;
  localparam int SIDE_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 16;
  localparam int BANK_LATENCY = 4;

  // Issue queue
  // It holds every header taken and not yet fully issued, and hdr_ready
  // counts against it. Three keep headers taken back to back within 16
  // cycles of their results. With four they waited two cycles more and
  // took 17.
  localparam int ISSUE_DEPTH = 3;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;

  // Labels with a fixed meaning
  localparam logic [LABEL_W-1:0] LABEL_IPV4_NULL = 20'd0;
  localparam logic [LABEL_W-1:0] LABEL_IPV6_NULL = 20'd2;
  localparam logic [LABEL_W-1:0] LABEL_IMPLICIT_NULL = 20'd3;
  localparam logic [LABEL_W-1:0] LABEL_ENTROPY_INDICATOR = 20'd7;

  // Command opcodes
  localparam logic [3:0] CMD_MAP_WRITE = 4'd1;
  localparam logic [3:0] CMD_MAP_READ = 4'd2;
  localparam logic [3:0] CMD_WORD_WRITE = 4'd3;
  localparam logic [3:0] CMD_WORD_WRITE_RAW = 4'd4;
  localparam logic [3:0] CMD_WORD_READ = 4'd5;
  localparam logic [3:0] CMD_REG_WRITE = 4'd6;
  localparam logic [3:0] CMD_REG_READ = 4'd7;
  localparam logic [3:0] CMD_COUNTER_READ = 4'd8;

  // Reply status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_BANK = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BAD_OPCODE = 2'd3;

  // Registers
  localparam logic [7:0] REG_CONTEXT = 8'h00;
  localparam logic [7:0] REG_INFO = 8'h01;

  // Actions made by the resolver
  localparam logic [3:0] ACTION_DROP = 4'd0;
  localparam logic [3:0] ACTION_TTL_EXPIRED = 4'd13;
  localparam logic [3:0] ACTION_PAYLOAD = 4'd14;
  localparam logic [3:0] ACTION_STACK_EXCEPTION = 4'd15;

  // Output record kinds
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_REPLY = 2'd1;

  // Header as taken from the port
  typedef struct packed {
    logic [3:0]   opcode;
    logic         command;
    logic [15:0]  tag;
    logic [23:0]  address;
    logic [127:0] data;
  } header_t;

  // Map stage: the header with its classes and decoded command
  typedef struct packed {
    logic [3:0]           opcode;
    logic                 command;
    logic [15:0]          tag;
    logic [23:0]          address;
    logic [127:0]         data;
    logic [ENTRIES-1:0]   ordinary;
    logic [ENTRIES-1:0]   consumed;
    logic [2:0]           pop_count;
    logic                 early;
    logic [3:0]           early_action;
    logic [2:0]           tc;
    logic [7:0]           ttl;
    logic [1:0]           status;
    logic                 bank_request;
    logic [1:0]           bank_op;
    logic [8:0]           command_key;
    logic                 read_upper;
    logic                 map_read;
    logic [CONTEXT_W-1:0] register_word;
  } map_stage_t;

  // A packet waiting for its issue cycles
  typedef struct packed {
    logic                                command;
    logic [1:0]                          op;
    logic [2:0]                          way;
    logic [8:0]                          command_key;
    logic                                read_upper;
    logic [ENTRIES-1:0]                  request;
    logic [ENTRIES-1:0][BANK_W-1:0]      bank;
    logic [ENTRIES-1:0][7:0]             bucket;
    logic [ENTRIES-1:0][TABLE_ID_W-1:0]  table_id;
    logic [127:0]                        data;
    logic                                capture;
    logic [1:0]                          capture_slot;
  } issue_entry_t;

  // What the resolver needs besides the bank response
  typedef struct packed {
    logic                           command;
    logic [15:0]                    tag;
    logic [15:0]                    length;
    logic [2:0]                     tc;
    logic [7:0]                     ttl;
    logic [2:0]                     pop_count;
    logic                           early;
    logic [3:0]                     early_action;
    logic                           captured;
    logic [ENTRIES-1:0]             consumed;
    logic [ENTRIES-1:0][BANK_W-1:0] bank;
    logic [ENTRIES-1:0][7:0]        bucket;
    logic [3:0]                     opcode;
    logic [1:0]                     status;
    logic                           bank_reply;
    logic                           word_read;
    logic [31:0]                    read_word;
  } side_entry_t;

  // One request towards a bank
  typedef struct packed {
    logic [1:0]       op;
    logic [7:0]       bucket;
    logic [2:0]       way;
    logic [KEY_W-1:0] key;
    logic             read_upper;
  } request_t;

  // One bank response as kept in the spine
  typedef struct packed {
    logic                       hit;
    logic [2:0]                 way;
    logic [2:0]                 err;
    logic [RESULT_FIELDS_W-1:0] data;
  } response_t;

  // Issue cycle record that follows the requests to the gather stage
  typedef struct packed {
    logic              capture;
    logic [BANK_W-1:0] bank;
    logic              last;
  } descriptor_t;

  // CRC-32 of a key, bit 35 first, zero start, no reflection
  function automatic logic [31:0] key_hash(input logic [KEY_W-1:0] key);
    logic [31:0] hash;
    logic feedback;
    hash = '0;
    for (int b = KEY_W - 1; b >= 0; b--) begin
      feedback = hash[31] ^ key[b];
      hash = {hash[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'h0);
    end
    return hash;
  endfunction

  // One bit of a key hash
  function automatic logic key_hash_bit(input logic [KEY_W-1:0] key, input logic [4:0] position);
    logic [31:0] hash;
    hash = key_hash(key);
    return hash[position];
  endfunction

  // Upper hash bits that the bank choice reads
  function automatic int bank_hash_bits(input int banks);
    int bits;
    bits = 16;
    for (int b = 0; b < 16; b++)
      if (banks == (1 << b))
        bits = b;
    return bits;
  endfunction

endpackage
