// Stimulus and bookkeeping of the testbench: header queue, commands, table loader
package mpls_bench_pkg;
  import mpls_model_pkg::*;

  localparam int ERROR_PRINT_LIMIT = 30;

  // Addresses one bit apart: every bit set alone, every bit cleared alone, zero and all ones
  localparam int CORNER_ADDRESSES = 18;

  function automatic bit [7:0] corner_address(int n);
    if (n < 8) begin
      return 8'(1 << n);
    end
    if (n < 16) begin
      return ~8'(1 << (n - 8));
    end
    return (n == 16) ? 8'h00 : 8'hFF;
  endfunction

  // A bank that the runs name, or another where the design has fewer
  function automatic int existing_bank(int wanted, int otherwise);
    return (wanted < bank_count) ? wanted : otherwise;
  endfunction

  typedef struct packed {
    bit [175:0] header;
    int id;
  } queued_header_t;

  typedef struct packed {
    bit [15:0] table_id;
    bit [19:0] label;
    bit [2:0] bank;
    bit [7:0] bucket;
    bit [2:0] way;
  } table_key_t;

  typedef struct packed {
    int id;
    bit [3:0] action;
    bit [2:0] pop_count;
    bit hit;
  } field_check_t;

  typedef struct {
    int id;
    bit [127:0] result;
    bit [95:0] statistics;
    string what;
  } record_check_t;

  class mpls_bench;

    mpls_model model;
    int unsigned cycle;
    int unsigned errors;

    // Headers waiting for the port, and what came back for each
    queued_header_t header_queue [$];
    int headers_pushed;
    bit [15:0] tag_counter;
    bit [127:0] replies [int];
    int result_latency [int];
    int stat_latency [int];
    int unsigned accept_cycle [int];
    int extra_cycles [int];

    // Edge at which each result first showed, and whether res_ready was low since its header was taken
    int unsigned result_shown [int];
    bit result_held [int];
    int unsigned ready_low_at_accept [int];

    // Table loader
    bit [7:0] loader_ways [MAX_BANKS][BUCKETS];
    bit loader_keys [bit [35:0]];
    int avoid_prefix;
    table_key_t pool [$];

    bit [95:0] statistics [int];

    // Deferred field checks of directed cases
    field_check_t field_checks [$];
    record_check_t record_checks [$];

    function new(mpls_model shared_model);
      model = shared_model;
      cycle = 0;
      errors = 0;
      headers_pushed = 0;
      tag_counter = 16'h0;
      avoid_prefix = -1;
      loader_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_PRINT_LIMIT) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function bit [175:0] random_header_bits();
      bit [175:0] bits;
      for (int i = 0; i < 6; i++) begin
        bits[32 * i +: 32] = $urandom;
      end
      return bits;
    endfunction

    // Headers
    function int push_header(bit [175:0] header);
      header_queue.push_back('{header: header, id: headers_pushed});
      headers_pushed++;
      return headers_pushed - 1;
    endfunction

    function bit [15:0] next_tag();
      tag_counter++;
      return tag_counter;
    endfunction

    function bit [127:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int command(bit [3:0] opcode, bit [23:0] address, bit [127:0] data);
      return push_header(command_header(opcode, address, data, next_tag(), 3'($urandom)));
    endfunction

    function int map_write(int copy, int index, bit [31:0] value);
      bit [23:0] address;
      bit [127:0] data;
      address = 24'($urandom);
      address[9:8] = 2'(copy);
      address[7:0] = 8'(index);
      data = random_data();
      data[31:0] = value;
      return command(OPCODE_MAP_WRITE, address, data);
    endfunction

    function int map_read(int copy, int index);
      bit [23:0] address;
      address = 24'($urandom);
      address[9:8] = 2'(copy);
      address[7:0] = 8'(index);
      return command(OPCODE_MAP_READ, address, random_data());
    endfunction

    function bit [23:0] word_address(int half, int bank, int way, int bucket);
      bit [23:0] address;
      address = 24'($urandom);
      if (half >= 0) begin
        address[16] = half[0];
      end
      address[14:12] = 3'(bank);
      address[10:8] = 3'(way);
      address[7:0] = 8'(bucket);
      return address;
    endfunction

    function int word_write(int bank, int way, int bucket, bit [119:0] payload);
      bit [127:0] data;
      data = random_data();
      data[119:0] = payload;
      return command(OPCODE_WORD_WRITE, word_address(-1, bank, way, bucket), data);
    endfunction

    function int word_write_raw(int bank, int way, int bucket, bit [127:0] word);
      return command(OPCODE_WORD_WRITE_RAW, word_address(-1, bank, way, bucket), word);
    endfunction

    function int word_read(int half, int bank, int way, int bucket);
      return command(OPCODE_WORD_READ, word_address(half, bank, way, bucket), random_data());
    endfunction

    function int register_write(int index, bit [31:0] value);
      bit [23:0] address;
      bit [127:0] data;
      address = 24'($urandom);
      address[7:0] = 8'(index);
      data = random_data();
      data[31:0] = value;
      return command(OPCODE_REG_WRITE, address, data);
    endfunction

    function int register_read(int index);
      bit [23:0] address;
      address = 24'($urandom);
      address[7:0] = 8'(index);
      return command(OPCODE_REG_READ, address, random_data());
    endfunction

    function int counter_read(int bank, bit clear);
      bit [23:0] address;
      address = 24'($urandom);
      address[16] = clear;
      address[14:12] = 3'(bank);
      return command(OPCODE_COUNTER_READ, address, random_data());
    endfunction

    function bit [31:0] entry(bit [19:0] label, bit bottom);
      return label_entry(label, bottom, 8'($urandom_range(255, 2)), 3'($urandom));
    endfunction

    function int send_packet(bit [31:0] entry0, bit [31:0] entry1, bit [31:0] entry2, bit [31:0] entry3,
                                       bit [7:0] interface_index);
      return push_header(packet_header(entry0, entry1, entry2, entry3, interface_index, 16'($urandom), next_tag(),
                                       7'($urandom)));
    endfunction

    // Entries below the bottom one are random, since they must be ignored
    function int send_stack(bit [3:0][19:0] labels, int bottom, bit [7:0] interface_index);
      bit [31:0] entries [4];
      for (int i = 0; i < 4; i++) begin
        if (bottom >= 0 && i > bottom) begin
          entries[i] = $urandom;
        end else begin
          entries[i] = entry(labels[i], i == bottom);
        end
      end
      return send_packet(entries[0], entries[1], entries[2], entries[3], interface_index);
    endfunction

    // Table loader
    function void loader_reset();
      for (int b = 0; b < MAX_BANKS; b++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          loader_ways[b][bucket] = 8'h0;
        end
      end
      loader_keys.delete();
      pool.delete();
    endfunction

    function bit [19:0] find_label(bit [15:0] table_id, int bank, int bucket);
      bit [19:0] label;
      bit [35:0] key;
      for (int tries = 0; tries < 4000000; tries++) begin
        label = 20'($urandom_range(20'hFFFFF, 16));
        key = {table_id, label};
        if (avoid_prefix >= 0 && label[19:8] == 12'(avoid_prefix)) continue;
        if (loader_keys.exists(key)) continue;
        if (bank >= 0 && key_bank(key) != bank) continue;
        if (bucket >= 0 && key_bucket(key) != bucket) continue;
        return label;
      end
      fail("no label found for the requested bank and bucket");
      return 20'd16;
    endfunction

    function int free_way(int bank, int bucket);
      int free [$];
      for (int w = 0; w < WAYS; w++) begin
        if (!loader_ways[bank][bucket][w]) begin
          free.push_back(w);
        end
      end
      if (free.size() == 0) begin
        return -1;
      end
      return free[$urandom_range(free.size() - 1)];
    endfunction

    function bit [119:0] random_payload(bit [15:0] table_id, bit [19:0] label);
      return table_payload(1'b1, table_id, label, 4'($urandom), 20'($urandom), 20'($urandom), 20'($urandom),
                           16'($urandom), 3'($urandom));
    endfunction

    // Stores a key with the given payload in a free way of its bucket
    function table_key_t load_payload(bit [15:0] table_id, bit [19:0] label, bit [119:0] payload);
      table_key_t k;
      bit [35:0] key;
      int way;
      key = {table_id, label};
      k.table_id = table_id;
      k.label = label;
      k.bank = 3'(key_bank(key));
      k.bucket = 8'(key_bucket(key));
      way = free_way(k.bank, k.bucket);
      if (way < 0) begin
        fail($sformatf("bucket %0d of bank %0d is full", k.bucket, k.bank));
        way = 0;
      end
      k.way = 3'(way);
      loader_ways[k.bank][k.bucket][way] = 1'b1;
      loader_keys[key] = 1'b1;
      void'(word_write(k.bank, way, k.bucket, payload));
      return k;
    endfunction

    function table_key_t load_key(bit [15:0] table_id, int bank, int bucket);
      bit [19:0] label;
      bit [35:0] key;
      table_key_t k;
      label = find_label(table_id, bank, bucket);
      key = {table_id, label};
      while (free_way(key_bank(key), key_bucket(key)) < 0) begin
        label = find_label(table_id, bank, bucket);
        key = {table_id, label};
      end
      k = load_payload(table_id, label, random_payload(table_id, label));
      pool.push_back(k);
      return k;
    endfunction

    function table_key_t pool_pick(bit [15:0] table_id, int bank);
      int candidates [$];
      foreach (pool[i]) begin
        if (pool[i].table_id == table_id && (bank < 0 || pool[i].bank == 3'(bank))) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("no loaded key of table %h on bank %0d", table_id, bank));
        return '0;
      end
      return pool[candidates[$urandom_range(candidates.size() - 1)]];
    endfunction

    function void map_interface(int interface_index, bit [15:0] table_id);
      for (int copy = 0; copy < MAP_COPIES; copy++) begin
        void'(map_write(copy, interface_index, {1'b1, 15'($urandom), table_id}));
      end
    endfunction

    // Random traffic
    function bit [19:0] random_label(bit [15:0] table_id);
      int choice;
      choice = $urandom_range(99);
      if (choice < 75) begin
        return pool_pick(table_id, -1).label;
      end else if (choice < 80) begin
        return 20'd0;
      end else if (choice < 84) begin
        return 20'd2;
      end else if (choice < 88) begin
        return 20'd7;
      end
      return 20'($urandom_range(20'hFFFFF, 16));
    endfunction

    function int send_random_stack(bit [7:0] interface_index, bit [15:0] table_id);
      bit [3:0][19:0] labels;
      int bottom;
      for (int i = 0; i < 4; i++) begin
        labels[i] = random_label(table_id);
      end
      bottom = $urandom_range(4) - 1;
      return send_stack(labels, bottom, interface_index);
    endfunction

    function int send_random_command(bit [7:0] interface_index, bit [15:0] table_id);
      table_key_t k;
      k = pool_pick(table_id, -1);
      case ($urandom_range(7))
        0: return map_read($urandom_range(3), $urandom_range(255));
        1: return register_read($urandom_range(2));
        2: return word_read($urandom_range(1), k.bank, k.way, k.bucket);
        3: return word_read($urandom_range(1), $urandom_range(MAX_BANKS - 1), $urandom_range(7), $urandom_range(255));
        4: return counter_read($urandom_range(MAX_BANKS - 1), 1'b0);
        5: return word_write(k.bank, k.way, k.bucket, random_payload(k.table_id, k.label));
        6: return map_write($urandom_range(3), interface_index, {1'b1, 15'($urandom), table_id});
        default: return command(bad_opcode(), 24'($urandom), random_data());
      endcase
    endfunction

    function bit [3:0] bad_opcode();
      int choice;
      choice = $urandom_range(7);
      return (choice == 0) ? 4'd0 : 4'(8 + choice);
    endfunction

    function int send_random_item(bit [7:0] interface_index, bit [15:0] table_id, int command_percent);
      if ($urandom_range(99) < command_percent) begin
        return send_random_command(interface_index, table_id);
      end
      return send_random_stack(interface_index, table_id);
    endfunction

    // Directed field checks, made after the run drains
    function void expect_fields(int id, bit [3:0] action, int pop_count, bit hit);
      field_checks.push_back('{id: id, action: action, pop_count: 3'(pop_count), hit: hit});
    endfunction

    function void check_fields();
      bit [127:0] reply;
      foreach (field_checks[i]) begin
        if (!replies.exists(field_checks[i].id)) begin
          fail($sformatf("no result for header %0d", field_checks[i].id));
          continue;
        end
        reply = replies[field_checks[i].id];
        if (reply[RESULT_ACTION +: 4] != field_checks[i].action || reply[RESULT_POP_COUNT +: 3] != field_checks[i].pop_count
            || reply[RESULT_HIT] != field_checks[i].hit) begin
          fail($sformatf("header %0d: action %0d pop %0d hit %0d, the case gives action %0d pop %0d hit %0d",
                         field_checks[i].id, reply[RESULT_ACTION +: 4], reply[RESULT_POP_COUNT +: 3], reply[RESULT_HIT],
                         field_checks[i].action, field_checks[i].pop_count, field_checks[i].hit));
        end
      end
      field_checks.delete();
    endfunction

    // Directed cases given in full: the result and the statistics record
    function bit [127:0] packet_result(bit [175:0] header, bit [3:0] action, int pop_count, bit hit, bit [2:0] flags,
                                       bit [119:0] payload);
      bit [127:0] result;
      bit [7:0] ttl;
      ttl = header[7:0];
      result = '0;
      result[15:0] = header[167:152];
      result[RESULT_TC +: 3] = header[11:9];
      result[RESULT_TTL +: 8] = (ttl == 8'd0) ? 8'd0 : ttl - 8'd1;
      result[RESULT_FLAGS +: 3] = flags;
      result[RESULT_HIT] = hit;
      result[RESULT_POP_COUNT +: 3] = 3'(pop_count);
      result[RESULT_ACTION +: 4] = action;
      if (hit) begin
        result[RESULT_NEXT_HOP +: 16] = payload[15:0];
        result[RESULT_PUSH1 +: 20] = payload[35:16];
        result[RESULT_PUSH0 +: 20] = payload[55:36];
        result[RESULT_SWAP +: 20] = payload[75:56];
      end
      return result;
    endfunction

    function bit [15:0] statistics_entry(bit [15:0] table_id, bit [19:0] label, bit hit, int way);
      bit [35:0] key;
      key = {table_id, label};
      return {1'b1, hit, 3'(key_bank(key)), 8'(key_bucket(key)), hit ? 3'(way) : 3'd0};
    endfunction

    function int send_expected(bit [175:0] header, bit [3:0] action, int pop_count, bit hit, bit [2:0] flags,
                               bit [119:0] payload, bit [3:0][15:0] entries, string what);
      record_check_t check;
      check.id = push_header(header);
      check.result = packet_result(header, action, pop_count, hit, flags, payload);
      check.statistics = {header[167:152], header[151:136], entries};
      check.what = what;
      record_checks.push_back(check);
      return check.id;
    endfunction

    // Every case that fails is named, also past the printed mismatches
    function void check_records();
      int id;
      int errors_at_start;
      foreach (record_checks[i]) begin
        id = record_checks[i].id;
        errors_at_start = errors;
        if (!replies.exists(id) || !statistics.exists(id)) begin
          fail($sformatf("%s: no result or statistics record for header %0d", record_checks[i].what, id));
        end else begin
          if (replies[id] != record_checks[i].result) begin
            fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
                           describe_result(record_checks[i].result), describe_result(replies[id])));
          end
          if (statistics[id] != record_checks[i].statistics) begin
            fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
                           describe_statistics(record_checks[i].statistics), describe_statistics(statistics[id])));
          end
        end
        if (errors != errors_at_start) begin
          $display("CASE FAILED %s, header %0d", record_checks[i].what, id);
        end
      end
      if (record_checks.size() > 0) begin
        $display("%0d directed cases checked in full", record_checks.size());
      end
      record_checks.delete();
    endfunction

    function bit [175:0] stack_header(bit [3:0][19:0] labels, int bottom, bit [7:0] interface_index);
      bit [31:0] entries [4];
      for (int i = 0; i < 4; i++) begin
        entries[i] = (bottom >= 0 && i > bottom) ? $urandom : entry(labels[i], i == bottom);
      end
      return packet_header(entries[0], entries[1], entries[2], entries[3], interface_index, 16'($urandom), next_tag(),
                           7'($urandom));
    endfunction

    // Labels of the loaded table: count on bank first, the rest on bank second, in random places
    function bit [3:0][19:0] bank_labels(bit [15:0] table_id, int first, int second, int count);
      bit [3:0][19:0] labels;
      int place [4];
      int swap_with;
      int saved;
      for (int i = 0; i < 4; i++) begin
        place[i] = i;
      end
      for (int i = 3; i > 0; i--) begin
        swap_with = $urandom_range(i);
        saved = place[i];
        place[i] = place[swap_with];
        place[swap_with] = saved;
      end
      for (int i = 0; i < 4; i++) begin
        labels[place[i]] = pool_pick(table_id, i < count ? first : second).label;
      end
      return labels;
    endfunction

    // A new key whose word is written raw with one or two bits inverted
    function table_key_t plant_key(bit [15:0] table_id, int bank, int flips);
      bit [19:0] label;
      bit [35:0] key;
      bit [127:0] word;
      table_key_t k;
      int way;
      int first_bit;
      int second_bit;
      label = find_label(table_id, bank, -1);
      key = {table_id, label};
      while (free_way(key_bank(key), key_bucket(key)) < 0) begin
        label = find_label(table_id, bank, -1);
        key = {table_id, label};
      end
      k.table_id = table_id;
      k.label = label;
      k.bank = 3'(key_bank(key));
      k.bucket = 8'(key_bucket(key));
      way = free_way(k.bank, k.bucket);
      k.way = 3'(way);
      loader_ways[k.bank][k.bucket][way] = 1'b1;
      loader_keys[key] = 1'b1;
      word = encode_word(random_payload(table_id, label));
      first_bit = $urandom_range(127);
      word[first_bit] = ~word[first_bit];
      if (flips > 1) begin
        second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
        word[second_bit] = ~word[second_bit];
      end
      void'(word_write_raw(k.bank, way, k.bucket, word));
      return k;
    endfunction

    // A label of the bank whose bucket the loader has not used
    function bit [19:0] fresh_bucket_label(bit [15:0] table_id, int bank);
      bit [19:0] label;
      label = find_label(table_id, bank, -1);
      while (loader_ways[bank][key_bucket({table_id, label})] != 8'h0) begin
        label = find_label(table_id, bank, -1);
      end
      return label;
    endfunction

    function int send_lookup(bit [19:0] label, bit [7:0] interface_index);
      bit [3:0][19:0] labels;
      labels = '0;
      labels[0] = label;
      return send_stack(labels, 0, interface_index);
    endfunction

    // Counter reply fields
    function int unsigned corrected_count(bit [127:0] reply);
      return int'(reply[REPLY_DATA +: 16]);
    endfunction

    function int unsigned uncorrectable_count(bit [127:0] reply);
      return int'(reply[REPLY_DATA + 16 +: 16]);
    endfunction

    function void check_record(int bank, bit [127:0] reply, string what);
      int bucket;
      int way;
      bucket = int'(reply[REPLY_DATA + 32 +: 8]);
      way = int'(reply[REPLY_DATA + 40 +: 3]);
      for (int w = way + 1; w < WAYS; w++) begin
        if (model.word_uncorrectable(bank, bucket, w)) begin
          fail($sformatf("bank %0d, %s: way %0d of bucket %0d recorded, way %0d is also uncorrectable", bank, what, way,
                         bucket, w));
        end
      end
      if (!reply[REPLY_DATA + 43] || !model.word_uncorrectable(bank, bucket, way)) begin
        fail($sformatf("bank %0d, %s: last uncorrectable word given as bucket %0d way %0d (recorded %b), which holds no double-bit error",
                       bank, what, bucket, way, reply[REPLY_DATA + 43]));
      end
    endfunction

    // Two counter reads of one bank, at least one idle scrub pass apart. Every word with a single-bit
    // error stored since the counts were last zero is counted exactly once, since it is written back
    // before the scrubber moves on.
    function void check_counter_growth(int bank, bit [127:0] first, bit [127:0] second, int unsigned cycles,
                                                 int corrected_words, int uncorrectable_words);
      int unsigned first_uncorrectable;
      int unsigned second_uncorrectable;
      first_uncorrectable = uncorrectable_count(first);
      second_uncorrectable = uncorrectable_count(second);
      $display("bank %0d: corrected %0d then %0d (%0d words repaired), uncorrectable %0d then %0d (%0d words) over %0d cycles",
               bank, corrected_count(first), corrected_count(second), corrected_words, first_uncorrectable,
               second_uncorrectable, uncorrectable_words, cycles);
      if (corrected_count(first) != corrected_words) begin
        fail($sformatf("bank %0d: corrected count %0d after %0d words with a single-bit error were scrubbed, each counted once",
                       bank, corrected_count(first), corrected_words));
      end
      if (corrected_count(second) != corrected_count(first)) begin
        fail($sformatf("bank %0d: corrected count moved from %0d to %0d after every word was repaired", bank,
                       corrected_count(first), corrected_count(second)));
      end
      if (uncorrectable_words > 0) begin
        if (first_uncorrectable < uncorrectable_words) begin
          fail($sformatf("bank %0d: uncorrectable count %0d after two idle scrub passes over %0d such words", bank,
                         first_uncorrectable, uncorrectable_words));
        end
        if (second_uncorrectable < first_uncorrectable + uncorrectable_words) begin
          fail($sformatf("bank %0d: uncorrectable count grew from %0d to %0d in %0d idle cycles, less than one pass over %0d words",
                         bank, first_uncorrectable, second_uncorrectable, cycles, uncorrectable_words));
        end
        if (second_uncorrectable > first_uncorrectable + uncorrectable_words * (cycles + 16)) begin
          fail($sformatf("bank %0d: uncorrectable count grew from %0d to %0d in %0d cycles, more than one scrub read a cycle",
                         bank, first_uncorrectable, second_uncorrectable, cycles));
        end
        check_record(bank, first, "first read");
        check_record(bank, second, "second read");
      end
    endfunction

    // An entry of any class, with TTLs near expiry now and then
    function bit [31:0] class_entry(bit [15:0] table_id, bit bottom);
      bit [19:0] label;
      bit [7:0] ttl;
      case ($urandom_range(14))
        0: label = 20'd0;
        1: label = 20'd2;
        2, 3: label = 20'd7;
        14: label = 20'd3;
        4: label = 20'hABC05;
        5: label = 20'hABC42;
        6: label = {12'hABC, 8'($urandom)};
        7: label = {12'h00F, 8'($urandom)};
        8: label = 20'($urandom_range(255));
        9: label = 20'($urandom);
        default: label = pool_pick(table_id, -1).label;
      endcase
      case ($urandom_range(19))
        0: ttl = 8'd0;
        1: ttl = 8'd1;
        2: ttl = 8'd2;
        3: ttl = 8'd255;
        default: ttl = 8'($urandom);
      endcase
      return label_entry(label, bottom, ttl, 3'($urandom));
    endfunction

    function int send_class_stack(bit [7:0] interface_index, bit [15:0] table_id);
      bit [31:0] entries [4];
      int bottom;
      bottom = $urandom_range(4) - 1;
      for (int i = 0; i < 4; i++) begin
        entries[i] = (bottom >= 0 && i > bottom) ? $urandom : class_entry(table_id, i == bottom);
      end
      return send_packet(entries[0], entries[1], entries[2], entries[3], interface_index);
    endfunction

    function bit [31:0] entry_with_ttl(bit [19:0] label, bit bottom, bit [7:0] ttl);
      return label_entry(label, bottom, ttl, 3'($urandom));
    endfunction

  endclass

endpackage
