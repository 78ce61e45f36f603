// Decode of a configuration command in the header stage
module spine_command
  import mpls_pkg::*;
  import spine_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic [3:0]           opcode,
  input  logic [BANK_W-1:0]    bank,
  input  logic [7:0]           register_index,
  input  logic                 upper_half,
  input  logic [7:0]           check_bits,
  input  logic [CONTEXT_W-1:0] context_register,

  output logic [1:0]           status,
  output logic                 map_access,
  output logic                 map_write,
  output logic                 map_read,
  output logic                 context_write,
  output logic [CONTEXT_W-1:0] register_word,
  output logic                 bank_request,
  output logic [1:0]           bank_op,
  output logic [8:0]           command_key,
  output logic                 read_upper
);

  logic bank_missing;
  logic bank_command;

  assign bank_missing = 32'(bank) >= NUM_BANKS;

  // Status
  always_comb begin
    status = STATUS_OK;
    bank_command = 1'b0;
    bank_op = OP_LOOKUP;
    case (opcode)
      CMD_MAP_WRITE, CMD_MAP_READ: ;
      CMD_WORD_WRITE, CMD_WORD_WRITE_RAW: begin
        bank_command = 1'b1;
        bank_op = OP_WRITE;
      end
      CMD_WORD_READ: begin
        bank_command = 1'b1;
        bank_op = OP_READ;
      end
      CMD_COUNTER_READ: begin
        bank_command = 1'b1;
        bank_op = OP_COUNTERS;
      end
      CMD_REG_WRITE:
        if (register_index != REG_CONTEXT)
          status = STATUS_BAD_ADDRESS;
      CMD_REG_READ:
        if (register_index != REG_CONTEXT && register_index != REG_INFO)
          status = STATUS_BAD_ADDRESS;
      default:
        status = STATUS_BAD_OPCODE;
    endcase
    if (bank_command && bank_missing)
      status = STATUS_NO_BANK;
  end

  // Context map and register access
  assign map_access = (opcode == CMD_MAP_WRITE) | (opcode == CMD_MAP_READ);
  assign map_write = opcode == CMD_MAP_WRITE;
  assign map_read = opcode == CMD_MAP_READ;
  assign context_write = (opcode == CMD_REG_WRITE) & (register_index == REG_CONTEXT);

  always_comb begin
    register_word = '0;
    if (opcode == CMD_REG_READ) begin
      if (register_index == REG_CONTEXT)
        register_word = context_register;
      else if (register_index == REG_INFO)
        register_word = CONTEXT_W'(NUM_BANKS);
    end
  end

  // Bank request of word and counter commands
  assign bank_request = bank_command & ~bank_missing;
  assign read_upper = (opcode == CMD_WORD_READ) & upper_half;

  always_comb begin
    command_key = '0;
    if (opcode == CMD_WORD_WRITE_RAW)
      command_key = {1'b1, check_bits};
    else if (opcode == CMD_COUNTER_READ)
      command_key = {8'd0, upper_half};
  end

endmodule
