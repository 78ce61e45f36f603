// Reference model of the label lookup, used by the testbench as its scoreboard
package mpls_model_pkg;

  localparam int MAX_BANKS = 8;
  localparam int WAYS = 8;
  localparam int BUCKETS = 256;
  localparam int MAP_COPIES = 4;
  localparam int MAP_ENTRIES = 256;

  // Bank count of the design under test, set by the bench before the first header
  int bank_count = MAX_BANKS;

  // Entry classes
  localparam bit [2:0] CLASS_ELI = 3'd0;
  localparam bit [2:0] CLASS_EL = 3'd1;
  localparam bit [2:0] CLASS_NULL = 3'd2;
  localparam bit [2:0] CLASS_CONTEXT = 3'd3;
  localparam bit [2:0] CLASS_ORDINARY = 3'd4;

  // Result actions
  localparam bit [3:0] ACTION_DROP = 4'd0;
  localparam bit [3:0] ACTION_POP = 4'd1;
  localparam bit [3:0] ACTION_SWAP = 4'd2;
  localparam bit [3:0] ACTION_SWAP_PUSH1 = 4'd3;
  localparam bit [3:0] ACTION_SWAP_PUSH2 = 4'd4;
  localparam bit [3:0] ACTION_TTL_EXPIRED = 4'd13;
  localparam bit [3:0] ACTION_PAYLOAD = 4'd14;
  localparam bit [3:0] ACTION_STACK_EXCEPTION = 4'd15;

  // Command opcodes
  localparam bit [3:0] OPCODE_MAP_WRITE = 4'd1;
  localparam bit [3:0] OPCODE_MAP_READ = 4'd2;
  localparam bit [3:0] OPCODE_WORD_WRITE = 4'd3;
  localparam bit [3:0] OPCODE_WORD_WRITE_RAW = 4'd4;
  localparam bit [3:0] OPCODE_WORD_READ = 4'd5;
  localparam bit [3:0] OPCODE_REG_WRITE = 4'd6;
  localparam bit [3:0] OPCODE_REG_READ = 4'd7;
  localparam bit [3:0] OPCODE_COUNTER_READ = 4'd8;

  // Reply status
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_NO_BANK = 2'd1;
  localparam bit [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam bit [1:0] STATUS_BAD_OPCODE = 2'd3;

  // Registers
  localparam bit [7:0] REGISTER_CONTEXT = 8'h00;
  localparam bit [7:0] REGISTER_INFO = 8'h01;

  // Lookup error flags
  localparam int FLAG_CORRECTED = 0;
  localparam int FLAG_UNCORRECTABLE = 1;
  localparam int FLAG_DUPLICATE = 2;

  // Result and reply fields
  localparam int RESULT_NEXT_HOP = 28;
  localparam int RESULT_TC = 44;
  localparam int RESULT_TTL = 47;
  localparam int RESULT_PUSH1 = 55;
  localparam int RESULT_PUSH0 = 75;
  localparam int RESULT_SWAP = 95;
  localparam int RESULT_FLAGS = 115;
  localparam int RESULT_HIT = 118;
  localparam int RESULT_POP_COUNT = 119;
  localparam int RESULT_ACTION = 122;
  localparam int RESULT_KIND = 126;
  localparam int REPLY_DATA = 16;
  localparam int REPLY_FLAGS = 117;
  localparam int REPLY_STATUS = 120;
  localparam int REPLY_OPCODE = 122;

  typedef struct packed {
    bit [119:0] payload;
    bit corrected;
    bit uncorrectable;
  } decoded_word_t;

  typedef struct packed {
    bit hit;
    bit [2:0] way;
    bit [119:0] payload;
    bit [2:0] flags;
    bit corrected_uncertain;
  } lookup_t;

  // Key hash, bank and bucket
  function automatic bit [31:0] key_hash(bit [35:0] key);
    bit [31:0] h;
    bit feedback;
    h = 32'h0;
    for (int b = 35; b >= 0; b--) begin
      feedback = h[31] ^ key[b];
      h = {h[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return h;
  endfunction

  function automatic int key_bank(bit [35:0] key);
    bit [31:0] h;
    bit [31:0] product;
    h = key_hash(key);
    product = {16'h0, h[31:16]} * 32'(bank_count);
    return int'(product >> 16);
  endfunction

  function automatic int key_bucket(bit [35:0] key);
    bit [31:0] h;
    h = key_hash(key);
    return int'(h[7:0]);
  endfunction

  // Hsiao (128,120) columns: weight 3, then 5, then 7, each in increasing order
  bit [7:0] hsiao_columns [120];
  bit hsiao_columns_built = 1'b0;

  function automatic void build_hsiao_columns();
    int j;
    j = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == weight) begin
          hsiao_columns[j] = value[7:0];
          j++;
        end
      end
    end
    hsiao_columns_built = 1'b1;
  endfunction

  function automatic bit [7:0] hsiao_column(int j);
    if (!hsiao_columns_built) begin
      build_hsiao_columns();
    end
    return hsiao_columns[j];
  endfunction

  function automatic bit [7:0] check_bits(bit [119:0] payload);
    bit [7:0] check;
    check = 8'h0;
    for (int j = 0; j < 120; j++) begin
      if (payload[j]) begin
        check ^= hsiao_column(j);
      end
    end
    return check;
  endfunction

  function automatic bit [127:0] encode_word(bit [119:0] payload);
    return {check_bits(payload), payload};
  endfunction

  function automatic decoded_word_t decode_word(bit [127:0] word);
    decoded_word_t decoded;
    bit [7:0] syndrome;
    syndrome = word[127:120] ^ check_bits(word[119:0]);
    decoded.payload = word[119:0];
    decoded.corrected = 1'b0;
    decoded.uncorrectable = 1'b0;
    if (syndrome != 8'h0) begin
      if ($countones(syndrome) % 2 == 0) begin
        decoded.uncorrectable = 1'b1;
      end else begin
        decoded.corrected = 1'b1;
        for (int j = 0; j < 120; j++) begin
          if (hsiao_column(j) == syndrome) begin
            decoded.payload[j] = ~decoded.payload[j];
          end
        end
      end
    end
    return decoded;
  endfunction

  // Header, command and word layouts
  function automatic bit [31:0] label_entry(bit [19:0] label, bit bottom, bit [7:0] ttl, bit [2:0] tc);
    return {label, tc, bottom, ttl};
  endfunction

  function automatic bit [175:0] packet_header(bit [31:0] entry0, bit [31:0] entry1, bit [31:0] entry2,
                                               bit [31:0] entry3, bit [7:0] interface_index,
                                               bit [15:0] length, bit [15:0] tag, bit [6:0] reserved);
    bit [175:0] header;
    header = '0;
    header[31:0] = entry0;
    header[63:32] = entry1;
    header[95:64] = entry2;
    header[127:96] = entry3;
    header[135:128] = interface_index;
    header[151:136] = length;
    header[167:152] = tag;
    header[168] = 1'b0;
    header[175:169] = reserved;
    return header;
  endfunction

  function automatic bit [175:0] command_header(bit [3:0] opcode, bit [23:0] address, bit [127:0] data,
                                                bit [15:0] tag, bit [2:0] reserved);
    bit [175:0] header;
    header[127:0] = data;
    header[151:128] = address;
    header[167:152] = tag;
    header[168] = 1'b1;
    header[171:169] = reserved;
    header[175:172] = opcode;
    return header;
  endfunction

  function automatic bit [119:0] table_payload(bit valid, bit [15:0] table_id, bit [19:0] label,
                                               bit [3:0] action, bit [19:0] swap, bit [19:0] push0,
                                               bit [19:0] push1, bit [15:0] next_hop, bit [2:0] reserved);
    return {valid, table_id, label, reserved, action, swap, push0, push1, next_hop};
  endfunction

  class mpls_model;

    bit [127:0] words [MAX_BANKS][BUCKETS][WAYS];
    bit [31:0] map_entries [MAP_COPIES][MAP_ENTRIES];
    bit [12:0] context_register;

    // A count can be nonzero only after a word with that kind of error was stored
    bit corrected_possible [MAX_BANKS];
    bit uncorrectable_possible [MAX_BANKS];

    // Workload figures
    int unsigned bank_lookups [MAX_BANKS];

    // Issue cycles the last packet needs beyond its two
    int last_extra_cycles;

    function new();
      build_hsiao_columns();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < MAX_BANKS; b++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int w = 0; w < WAYS; w++) begin
            words[b][bucket][w] = '0;
          end
        end
        corrected_possible[b] = 1'b0;
        uncorrectable_possible[b] = 1'b0;
      end
      for (int c = 0; c < MAP_COPIES; c++) begin
        for (int i = 0; i < MAP_ENTRIES; i++) begin
          map_entries[c][i] = '0;
        end
      end
      context_register = '0;
    endfunction

    function void clear_bank_lookups();
      for (int b = 0; b < MAX_BANKS; b++) begin
        bank_lookups[b] = 0;
      end
    endfunction

    // Table access
    function void store_word(int bank, int bucket, int way, bit [127:0] word);
      decoded_word_t decoded;
      words[bank][bucket][way] = word;
      decoded = decode_word(word);
      if (decoded.corrected) begin
        corrected_possible[bank] = 1'b1;
      end
      if (decoded.uncorrectable) begin
        uncorrectable_possible[bank] = 1'b1;
      end
    endfunction

    function lookup_t lookup(int bank, int bucket, bit [35:0] key);
      lookup_t result;
      decoded_word_t decoded;
      int match_count;
      result = '0;
      match_count = 0;
      for (int w = 0; w < WAYS; w++) begin
        decoded = decode_word(words[bank][bucket][w]);
        if (decoded.corrected) begin
          result.flags[FLAG_CORRECTED] = 1'b1;
          result.corrected_uncertain = 1'b1;
        end
        if (decoded.uncorrectable) begin
          result.flags[FLAG_UNCORRECTABLE] = 1'b1;
        end else if (decoded.payload[119] && decoded.payload[118:83] == key) begin
          match_count++;
          if (!result.hit) begin
            result.hit = 1'b1;
            result.way = 3'(w);
            result.payload = decoded.payload;
          end
        end
      end
      if (match_count > 1) begin
        result.flags[FLAG_DUPLICATE] = 1'b1;
      end
      return result;
    endfunction

    // The scrubber has had time to rewrite every word with a corrected error
    function void assume_scrubbed();
      decoded_word_t decoded;
      int bank;
      int bucket;
      int way;
      for (int index = 0; index < bank_count * BUCKETS * WAYS; index++) begin
        bank = index / (BUCKETS * WAYS);
        bucket = (index / WAYS) % BUCKETS;
        way = index % WAYS;
        decoded = decode_word(words[bank][bucket][way]);
        if (decoded.corrected) begin
          words[bank][bucket][way] = encode_word(decoded.payload);
        end
      end
    endfunction

    function int error_words(int bank, bit uncorrectable);
      decoded_word_t decoded;
      int count;
      count = 0;
      for (int index = 0; index < BUCKETS * WAYS; index++) begin
        decoded = decode_word(words[bank][index / WAYS][index % WAYS]);
        if (uncorrectable ? decoded.uncorrectable : decoded.corrected) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit word_uncorrectable(int bank, int bucket, int way);
      decoded_word_t decoded;
      decoded = decode_word(words[bank][bucket][way]);
      return decoded.uncorrectable;
    endfunction

    // Packet: result, its compare mask, and the statistics record
    function void accept_packet(input bit [175:0] header, output bit [127:0] result,
                                output bit [127:0] result_mask, output bit [95:0] statistics);
      bit [31:0] entry [4];
      bit [19:0] label [4];
      bit [2:0] entry_class [4];
      bit [7:0] map_index [4];
      bit map_valid [4];
      bit [15:0] table_id [4];
      bit [35:0] key [4];
      int bank [4];
      int bucket [4];
      bit looked_up [4];
      lookup_t outcome [4];
      int depth;
      bit bottom_seen;
      int per_bank [MAX_BANKS];
      int most_on_one_bank;
      int pop_count;
      int last_consumed;
      bit [7:0] ttl;
      bit [3:0] action;
      bit [15:0] field;

      for (int i = 0; i < 4; i++) begin
        entry[i] = header[32 * i +: 32];
        label[i] = entry[i][31:12];
      end

      // Depth
      depth = 4;
      bottom_seen = 1'b0;
      for (int i = 3; i >= 0; i--) begin
        if (entry[i][8]) begin
          depth = i + 1;
          bottom_seen = 1'b1;
        end
      end

      // Classes
      for (int i = 0; i < 4; i++) begin
        entry_class[i] = CLASS_ORDINARY;
        if (i < depth) begin
          if (label[i] == 20'd7) begin
            entry_class[i] = CLASS_ELI;
          end else if (i > 0 && entry_class[i > 0 ? i - 1 : 0] == CLASS_ELI) begin
            entry_class[i] = CLASS_EL;
          end else if (label[i] == 20'd0 || label[i] == 20'd2) begin
            entry_class[i] = CLASS_NULL;
          end else if (context_register[12] && label[i][19:8] == context_register[11:0]) begin
            entry_class[i] = CLASS_CONTEXT;
          end
        end
      end

      // Map copies and keys
      for (int i = 0; i < 4; i++) begin
        map_index[i] = header[135:128];
        for (int j = i - 1; j >= 0; j--) begin
          if (entry_class[j] == CLASS_CONTEXT) begin
            map_index[i] = label[j][7:0];
            break;
          end
          if (entry_class[j] == CLASS_ORDINARY) begin
            break;
          end
        end
        map_valid[i] = map_entries[i][map_index[i]][31];
        table_id[i] = map_entries[i][map_index[i]][15:0];
        key[i] = {table_id[i], label[i]};
        bank[i] = key_bank(key[i]);
        bucket[i] = key_bucket(key[i]);
        looked_up[i] = (i < depth) && entry_class[i] == CLASS_ORDINARY && map_valid[i];
        outcome[i] = '0;
        if (looked_up[i]) begin
          outcome[i] = lookup(bank[i], bucket[i], key[i]);
          bank_lookups[bank[i]]++;
        end
      end

      // Issue cycles beyond the two that every packet has
      for (int b = 0; b < bank_count; b++) begin
        per_bank[b] = 0;
      end
      most_on_one_bank = 0;
      for (int i = 0; i < 4; i++) begin
        if (looked_up[i]) begin
          per_bank[bank[i]]++;
          if (per_bank[bank[i]] > most_on_one_bank) begin
            most_on_one_bank = per_bank[bank[i]];
          end
        end
      end
      last_extra_cycles = (most_on_one_bank > 2) ? most_on_one_bank - 2 : 0;

      // Leading pop-only entries
      pop_count = 0;
      while (pop_count < depth && entry_class[pop_count] != CLASS_ORDINARY) begin
        pop_count++;
      end

      // Resolution
      result = '0;
      result_mask = '1;
      result[15:0] = header[167:152];
      ttl = entry[0][7:0];
      result[RESULT_TC +: 3] = entry[0][11:9];
      result[RESULT_TTL +: 8] = (ttl == 8'd0) ? 8'd0 : ttl - 8'd1;
      result[RESULT_POP_COUNT +: 3] = 3'(pop_count);
      if (ttl <= 8'd1) begin
        action = ACTION_TTL_EXPIRED;
      end else if (pop_count == depth && bottom_seen) begin
        action = ACTION_PAYLOAD;
      end else if (pop_count == 4) begin
        action = ACTION_STACK_EXCEPTION;
      end else if (label[pop_count] == 20'd3) begin
        // Implicit null at the terminating entry
        action = ACTION_DROP;
      end else begin
        result[RESULT_FLAGS +: 3] = outcome[pop_count].flags;

        // The scrubber may have repaired the word before this lookup, and
        // only the corrected flag may differ, so it is left out of the compare.
        if (outcome[pop_count].corrected_uncertain) begin
          result_mask[RESULT_FLAGS + FLAG_CORRECTED] = 1'b0;
        end
        if (!outcome[pop_count].hit || outcome[pop_count].flags[FLAG_UNCORRECTABLE]) begin
          action = ACTION_DROP;
        end else begin
          action = outcome[pop_count].payload[79:76];
          result[RESULT_HIT] = 1'b1;
          result[RESULT_NEXT_HOP +: 16] = outcome[pop_count].payload[15:0];
          result[RESULT_PUSH1 +: 20] = outcome[pop_count].payload[35:16];
          result[RESULT_PUSH0 +: 20] = outcome[pop_count].payload[55:36];
          result[RESULT_SWAP +: 20] = outcome[pop_count].payload[75:56];
        end
      end
      result[RESULT_ACTION +: 4] = action;
      result[RESULT_KIND +: 2] = 2'd0;

      // Statistics
      last_consumed = (pop_count < depth) ? pop_count : depth - 1;
      statistics = '0;
      for (int i = 0; i < 4; i++) begin
        field = '0;
        if (i <= last_consumed) begin
          field[15] = 1'b1;
          field[14] = outcome[i].hit;
          field[13:11] = 3'(bank[i]);
          field[10:3] = 8'(bucket[i]);
          field[2:0] = outcome[i].hit ? outcome[i].way : 3'd0;
        end
        statistics[16 * i +: 16] = field;
      end
      statistics[79:64] = header[151:136];
      statistics[95:80] = header[167:152];

    endfunction

    // Command: its effect, its reply and the reply's compare mask
    function void accept_command(input bit [175:0] header, output bit [127:0] reply,
                                 output bit [127:0] reply_mask);
      bit [3:0] opcode;
      bit [23:0] address;
      bit [127:0] data;
      bit [63:0] read_data;
      bit [2:0] flags;
      bit [1:0] status;
      int bank;
      int bucket;
      int way;
      decoded_word_t decoded;

      opcode = header[175:172];
      address = header[151:128];
      data = header[127:0];
      read_data = '0;
      flags = '0;
      status = STATUS_OK;
      reply_mask = '1;
      bank = int'(address[14:12]);
      way = int'(address[10:8]);
      bucket = int'(address[7:0]);

      case (opcode)
        OPCODE_MAP_WRITE: begin
          map_entries[address[9:8]][address[7:0]] = data[31:0];
        end
        OPCODE_MAP_READ: begin
          read_data[31:0] = map_entries[address[9:8]][address[7:0]];
        end
        OPCODE_WORD_WRITE, OPCODE_WORD_WRITE_RAW, OPCODE_WORD_READ: begin
          if (bank >= bank_count) begin
            status = STATUS_NO_BANK;
          end else if (opcode == OPCODE_WORD_WRITE) begin
            store_word(bank, bucket, way, encode_word(data[119:0]));
          end else if (opcode == OPCODE_WORD_WRITE_RAW) begin
            store_word(bank, bucket, way, data);
          end else begin
            decoded = decode_word(words[bank][bucket][way]);
            read_data = address[16] ? {8'h0, decoded.payload[119:64]} : decoded.payload[63:0];
            flags = {1'b0, decoded.uncorrectable, decoded.corrected};
            if (decoded.corrected) begin
              reply_mask[REPLY_FLAGS + FLAG_CORRECTED] = 1'b0;
            end
          end
        end
        OPCODE_REG_WRITE: begin
          if (address[7:0] == REGISTER_CONTEXT) begin
            context_register = data[12:0];
          end else begin
            status = STATUS_BAD_ADDRESS;
          end
        end
        OPCODE_REG_READ: begin
          if (address[7:0] == REGISTER_CONTEXT) begin
            read_data[12:0] = context_register;
          end else if (address[7:0] == REGISTER_INFO) begin
            read_data[3:0] = 4'(bank_count);
          end else begin
            status = STATUS_BAD_ADDRESS;
          end
        end
        OPCODE_COUNTER_READ: begin
          if (bank >= bank_count) begin
            status = STATUS_NO_BANK;
          end else begin
            // Counts come from the scrubber's timing, so only fields that
            // must be zero are compared here; the errors run checks the rest.
            if (corrected_possible[bank]) begin
              reply_mask[REPLY_DATA +: 16] = '0;
            end
            if (uncorrectable_possible[bank]) begin
              reply_mask[REPLY_DATA + 16 +: 28] = '0;
            end
            if (address[16]) begin
              corrected_possible[bank] = error_words(bank, 1'b0) > 0;
              uncorrectable_possible[bank] = error_words(bank, 1'b1) > 0;
            end
          end
        end
        default: begin
          status = STATUS_BAD_OPCODE;
        end
      endcase

      reply = '0;
      reply[15:0] = header[167:152];
      reply[REPLY_DATA +: 64] = read_data;
      reply[REPLY_FLAGS +: 3] = flags;
      reply[REPLY_STATUS +: 2] = status;
      reply[REPLY_OPCODE +: 4] = opcode;
      reply[RESULT_KIND +: 2] = 2'd1;
    endfunction

  endclass

  // Readable fields of a result or reply, for mismatch reports
  function automatic string describe_result(bit [127:0] value);
    if (value[127:126] == 2'd1) begin
      return $sformatf("reply tag=%h data=%h zero=%h flags=%b status=%0d opcode=%0d",
                       value[15:0], value[79:16], value[116:80], value[119:117],
                       value[121:120], value[125:122]);
    end
    return $sformatf("result kind=%0d tag=%h zero=%h next_hop=%h tc=%0d ttl=%0d push1=%h push0=%h swap=%h flags=%b hit=%b pop=%0d action=%0d",
                     value[127:126], value[15:0], value[27:16], value[43:28], value[46:44],
                     value[54:47], value[74:55], value[94:75], value[114:95], value[117:115],
                     value[118], value[121:119], value[125:122]);
  endfunction

  function automatic string describe_statistics(bit [95:0] value);
    string text;
    text = $sformatf("stat tag=%h length=%0d", value[95:80], value[79:64]);
    for (int i = 0; i < 4; i++) begin
      text = {text, $sformatf(" e%0d(c=%b h=%b bank=%0d bucket=%h way=%0d)", i, value[16 * i + 15],
                              value[16 * i + 14], value[16 * i + 11 +: 3], value[16 * i + 3 +: 8],
                              value[16 * i +: 3])};
    end
    return text;
  endfunction

endpackage
