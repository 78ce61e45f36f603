diff --git a/tb/README.rst b/tb/README.rst
index ee1e237..53b775e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,76 +51,94 @@ which gives 2.42 cycles a packet.
 Runs
 ----
 
-============ ==============================================================
-Run          What it checks
-============ ==============================================================
-workload     2,000 random four-label stacks of ordinary labels with both
-             outputs ready, and their rate against the requirement for the
-             bank count; the latency of one lookup on each bank alone (14
-             cycles exactly) and of other stacks without a conflict;
-             streams of packets with one and with four lookups on each
-             bank (2 and 4 cycles a packet); the power workload between
-             ``workload_start_ns`` and ``workload_end_ns``
-conflicts    three and four lookups on one bank, alone (14 cycles plus one
-             for each lookup beyond two on a bank) and back to back; the
-             same key four times; four keys of one bucket; stacks in which
-             the entries below an ordinary one decide whether three lookups
-             meet on a bank
-backpressure random ready, long stretches with either or both ports low,
-             and exactly 16 headers taken while one port is held low
-config       registers, map entries and words written and read back, both
-             halves, raw words, bad register indices, opcodes 0 and 9 to 15
-             changing nothing, counters, a word overwritten with one that
-             clears bits and then looked up, and commands between lookups
-             of the entries they change; map entries at the eighteen
-             indices one address bit apart (zero, all ones, each bit set
-             alone and each bit cleared alone) in every copy, read once
-             after the power-on clear and again after they are written;
-             with fewer than eight banks, every command that names a bank
-             sent to each missing bank, with address bit 15 clear and set,
-             then the keys, words and counts of the other banks read back
-errors       planted single and double-bit errors, a duplicate key with a
-             single-bit error in a third way, repair by the scrubber when
-             idle, counters and the last uncorrectable word over repeated
-             reads and a clear, and command writes landing between a scrub
-             read and its write-back
-saturation   every word of one bank uncorrectable until the count holds at
-             0xFFFF, then a clear
-classes      the design review's stacks, entropy labels equal to context
-             labels, explicit null, context labels and their prefix written
-             between packets, TTL 0 and 1, short stacks, PAYLOAD,
-             STACK_EXCEPTION, invalid map entries and the platform space,
-             then 700 random stacks of every class
-throughbus   single words with gaps of one to eight cycles, bursts and long
-             idles, with lookups running
-reset        resets of 1, 3, 4 and 20 edges in mid-traffic, one during the
-             clear and one with the result port held low; nothing taken
-             before a reset is sent, the tables are clear afterwards (map
-             entries at those eighteen indices of every copy are written
-             before each reset and read as zero after it), and a header
-             offered through the clear is taken at the first edge of
-             ``hdr_ready``
-mixed        packets of every class with all commands, planted errors,
-             stalls, gaps and bus traffic at once
-sweep        command writes that land one or two cycles after the scrub
-             read of a correctable word, three on every way of every bank,
-             each followed by reads of that bucket and of the one two
-             above it; then a single-bit error on each of the 128 bit
-             positions in every way of every bank, two double-bit errors a
-             way, lookups and both halves read while the errors are fresh,
-             reads at the eighteen address corners after the scrub, and
-             the corrected count held over a further pass; last, an
-             uncorrectable way in every bucket of every bank, whose count
-             must grow by one in each idle cycle
-counters     an uncorrectable word in one bucket of every bank, counted
-             again in an idle pass after a clearing read that is the
-             bank's last request, and not counted by 64 lookups and 64
-             reads of its bucket; then the corrected count of the last
-             bank and bank 0 driven past 0xFFFF, with a single-bit error
-             in each of the bank's 2,048 words and a lookup on it every
-             other cycle, read after every 128 lookups until it holds at
-             0xFFFF, then a clear
-============ ==============================================================
+============== ==============================================================
+Run            What it checks
+============== ==============================================================
+workload       2,000 random four-label stacks of ordinary labels with both
+               outputs ready, and their rate against the requirement for the
+               bank count; the latency of one lookup on each bank alone (14
+               cycles exactly) and of other stacks without a conflict;
+               streams of packets with one and with four lookups on each
+               bank (2 and 4 cycles a packet); the power workload between
+               ``workload_start_ns`` and ``workload_end_ns``
+conflicts      three and four lookups on one bank, alone (14 cycles plus one
+               for each lookup beyond two on a bank) and back to back; the
+               same key four times; four keys of one bucket; stacks in which
+               the entries below an ordinary one decide whether three lookups
+               meet on a bank
+backpressure   random ready, long stretches with either or both ports low,
+               and exactly 16 headers taken while one port is held low
+config         registers, map entries and words written and read back, both
+               halves, raw words, bad register indices, opcodes 0 and 9 to 15
+               changing nothing, counters, a word overwritten with one that
+               clears bits and then looked up, and commands between lookups
+               of the entries they change; map entries at the eighteen
+               indices one address bit apart (zero, all ones, each bit set
+               alone and each bit cleared alone) in every copy, read once
+               after the power-on clear and again after they are written;
+               with fewer than eight banks, every command that names a bank
+               sent to each missing bank, with address bit 15 clear and set,
+               then the keys, words and counts of the other banks read back
+errors         planted single and double-bit errors, a duplicate key with a
+               single-bit error in a third way, repair by the scrubber when
+               idle, counters and the last uncorrectable word over repeated
+               reads and a clear, and command writes landing between a scrub
+               read and its write-back, then the cases of the uncorrectable
+               run
+saturation     every word of one bank uncorrectable until the count holds at
+               0xFFFF, then a clear
+classes        the design review's stacks, entropy labels equal to context
+               labels, explicit null, context labels and their prefix written
+               between packets, TTL 0 and 1, short stacks, PAYLOAD,
+               STACK_EXCEPTION, invalid map entries and the platform space,
+               then 700 random stacks of every class
+throughbus     single words with gaps of one to eight cycles, bursts and long
+               idles, with lookups running
+reset          resets of 1, 3, 4 and 20 edges in mid-traffic, one during the
+               clear and one with the result port held low; nothing taken
+               before a reset is sent, the tables are clear afterwards (map
+               entries at those eighteen indices of every copy are written
+               before each reset and read as zero after it), and a header
+               offered through the clear is taken at the first edge of
+               ``hdr_ready``
+mixed          packets of every class with all commands, planted errors,
+               stalls, gaps and bus traffic at once
+sweep          command writes that land one or two cycles after the scrub
+               read of a correctable word, three on every way of every bank,
+               each followed by reads of that bucket and of the one two
+               above it; then a single-bit error on each of the 128 bit
+               positions in every way of every bank, two double-bit errors a
+               way, lookups and both halves read while the errors are fresh,
+               reads at the eighteen address corners after the scrub, and
+               the corrected count held over a further pass; last, an
+               uncorrectable way in every bucket of every bank, whose count
+               must grow by one in each idle cycle
+counters       an uncorrectable word in one bucket of every bank, counted
+               again in an idle pass after a clearing read that is the
+               bank's last request, and not counted by 64 lookups and 64
+               reads of its bucket; then the corrected count of the last
+               bank and bank 0 driven past 0xFFFF, with a single-bit error
+               in each of the bank's 2,048 words and a lookup on it every
+               other cycle, read after every 128 lookups until it holds at
+               0xFFFF, then a clear
+uncorrectable  uncorrectable words in the terminating entry's bucket, which
+               drop: the key's only word, the key in a lower way and intact
+               in a higher one, another key's word below and above the
+               matching way (then rewritten, which forwards again), a
+               duplicate key, a corrected way beside it, and terminating
+               entries 1 and 2 after a null and after ELI and EL; a
+               corrected error alone, in the matching word and in another
+               way, and uncorrectable words in the buckets of a null above
+               and of an entry below the terminating one, which forward;
+               TTL 0 and 1 over uncorrectable ways; all twice, the second
+               time with random ready
+============== ==============================================================
+
+Sign-off takes at most twelve runs, so the uncorrectable run is not listed
+in ``designs/mpls_lookup.json``. The errors run ends with its cases, and
+``+test=uncorrectable`` runs them alone. Each of its cases is given in
+full, the result and the statistics record, as well as checked against
+the model, and the run prints how many were checked.
 
 The workload prints ``FIGURE cycles_per_packet``, ``FIGURE latency_cycles``
 (the largest single-lookup latency over the banks) and ``FIGURE
@@ -163,6 +181,10 @@ Where the specification leaves a choice, the bench takes these readings.
   later. The counters run expects the corrected count of a bank with an
   error in every word to reach 0xFFFF within 40,000 cycles of the first
   planted word.
+* The uncorrectable run writes a word with a single-bit error just ahead of
+  the lookup that must report the corrected flag. A scrub read of the
+  bucket between the two would have its write-back three cycles later,
+  after the lookup had read the bucket.
 * The scrub pointer is not seen at the ports. The sweep run aims its
   cancel probes by the specified order, one bucket up in each scrub read,
   and finds the pointer on bank 0 from the step at which a walk of probes
diff --git a/tb/mpls_bench_pkg.sv b/tb/mpls_bench_pkg.sv
index 286ac02..15157ec 100644
--- a/tb/mpls_bench_pkg.sv
+++ b/tb/mpls_bench_pkg.sv
@@ -42,6 +42,13 @@ package mpls_bench_pkg;
     bit hit;
   } field_check_t;
 
+  typedef struct {
+    int id;
+    bit [127:0] result;
+    bit [95:0] statistics;
+    string what;
+  } record_check_t;
+
   class mpls_bench;
 
     mpls_model model;
@@ -64,8 +71,11 @@ package mpls_bench_pkg;
     int avoid_prefix;
     table_key_t pool [$];
 
+    bit [95:0] statistics [int];
+
     // Deferred field checks of directed cases
     field_check_t field_checks [$];
+    record_check_t record_checks [$];
 
     function new(mpls_model shared_model);
       model = shared_model;
@@ -385,6 +395,69 @@ package mpls_bench_pkg;
       field_checks.delete();
     endfunction
 
+    // Directed cases given in full: the result and the statistics record
+    function bit [127:0] packet_result(bit [175:0] header, bit [3:0] action, int pop_count, bit hit, bit [2:0] flags,
+                                       bit [119:0] payload);
+      bit [127:0] result;
+      bit [7:0] ttl;
+      ttl = header[7:0];
+      result = '0;
+      result[15:0] = header[167:152];
+      result[RESULT_TC +: 3] = header[11:9];
+      result[RESULT_TTL +: 8] = (ttl == 8'd0) ? 8'd0 : ttl - 8'd1;
+      result[RESULT_FLAGS +: 3] = flags;
+      result[RESULT_HIT] = hit;
+      result[RESULT_POP_COUNT +: 3] = 3'(pop_count);
+      result[RESULT_ACTION +: 4] = action;
+      if (hit) begin
+        result[RESULT_NEXT_HOP +: 16] = payload[15:0];
+        result[RESULT_PUSH1 +: 20] = payload[35:16];
+        result[RESULT_PUSH0 +: 20] = payload[55:36];
+        result[RESULT_SWAP +: 20] = payload[75:56];
+      end
+      return result;
+    endfunction
+
+    function bit [15:0] statistics_entry(bit [15:0] table_id, bit [19:0] label, bit hit, int way);
+      bit [35:0] key;
+      key = {table_id, label};
+      return {1'b1, hit, 3'(key_bank(key)), 8'(key_bucket(key)), hit ? 3'(way) : 3'd0};
+    endfunction
+
+    function int send_expected(bit [175:0] header, bit [3:0] action, int pop_count, bit hit, bit [2:0] flags,
+                               bit [119:0] payload, bit [3:0][15:0] entries, string what);
+      record_check_t check;
+      check.id = push_header(header);
+      check.result = packet_result(header, action, pop_count, hit, flags, payload);
+      check.statistics = {header[167:152], header[151:136], entries};
+      check.what = what;
+      record_checks.push_back(check);
+      return check.id;
+    endfunction
+
+    function void check_records();
+      int id;
+      foreach (record_checks[i]) begin
+        id = record_checks[i].id;
+        if (!replies.exists(id) || !statistics.exists(id)) begin
+          fail($sformatf("%s: no result or statistics record for header %0d", record_checks[i].what, id));
+          continue;
+        end
+        if (replies[id] != record_checks[i].result) begin
+          fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
+                         describe_result(record_checks[i].result), describe_result(replies[id])));
+        end
+        if (statistics[id] != record_checks[i].statistics) begin
+          fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
+                         describe_statistics(record_checks[i].statistics), describe_statistics(statistics[id])));
+        end
+      end
+      if (record_checks.size() > 0) begin
+        $display("%0d directed cases checked in full", record_checks.size());
+      end
+      record_checks.delete();
+    endfunction
+
     function bit [175:0] stack_header(bit [3:0][19:0] labels, int bottom, bit [7:0] interface_index);
       bit [31:0] entries [4];
       for (int i = 0; i < 4; i++) begin
diff --git a/tb/mpls_lookup_tb.sv b/tb/mpls_lookup_tb.sv
index dca6155..43bc137 100644
--- a/tb/mpls_lookup_tb.sv
+++ b/tb/mpls_lookup_tb.sv
@@ -369,6 +369,7 @@ module mpls_lookup_tb #(
         stats_received++;
         transfer_seen = 1'b1;
         bench.stat_latency[expected.id] = int'(stat_first_seen) - 1 - int'(expected.accepted);
+        bench.statistics[expected.id] = stat_data;
         if (stat_data !== expected.data) begin
           fail($sformatf("statistics of header %0d taken at cycle %0d:\n  expected %s\n  got      %s",
                          expected.id, expected.accepted, describe_statistics(expected.data),
@@ -1285,7 +1286,7 @@ module mpls_lookup_tb #(
       void'(bench.word_read(1, double[i].bank, double[i].way, double[i].bucket));
     end
 
-    // A double-bit error in way 2 and the same key intact in way 6
+    // A double-bit error in way 2 and the same key intact in way 6, which drops
     label = bench.fresh_bucket_label(table_id, 0);
     bucket = key_bucket({table_id, label});
     bench.loader_ways[0][bucket] = 8'hFF;
@@ -1293,7 +1294,7 @@ module mpls_lookup_tb #(
     void'(bench.word_write_raw(0, 2, bucket, word));
     payload = bench.random_payload(table_id, label);
     void'(bench.word_write(0, 6, bucket, payload));
-    bench.expect_fields(bench.send_lookup(label, interface_index), payload[79:76], 0, 1'b1);
+    bench.expect_fields(bench.send_lookup(label, interface_index), ACTION_DROP, 0, 1'b0);
 
     // The same key in ways 2 and 5 and a single-bit error in way 6
     label = bench.fresh_bucket_label(table_id, duplicate_bank);
@@ -1322,7 +1323,7 @@ module mpls_lookup_tb #(
     end
     void'(bench.send_lookup(label, interface_index));
 
-    // The same key in ways 0, 1 and 4, with a double-bit error in way 0
+    // The same key in ways 0, 1 and 4, with a double-bit error in way 0, which drops
     label = bench.fresh_bucket_label(table_id, three_way_bank);
     bucket = key_bucket({table_id, label});
     bench.loader_ways[three_way_bank][bucket] = 8'hFF;
@@ -1333,7 +1334,7 @@ module mpls_lookup_tb #(
     payload = bench.random_payload(table_id, label);
     void'(bench.word_write(three_way_bank, 1, bucket, payload));
     void'(bench.word_write(three_way_bank, 4, bucket, bench.random_payload(table_id, label)));
-    bench.expect_fields(bench.send_lookup(label, interface_index), payload[79:76], 0, 1'b1);
+    bench.expect_fields(bench.send_lookup(label, interface_index), ACTION_DROP, 0, 1'b0);
     wait_idle();
     for (int b = 0; b < NUM_BANKS; b++) begin
       corrected_words[b] = model.error_words(b, 1'b0);
@@ -1428,6 +1429,9 @@ module mpls_lookup_tb #(
       void'(bench.word_read(1, 2, 3, i));
     end
     wait_idle();
+
+    // Resolution over uncorrectable words, after the counter checks
+    run_uncorrectable();
   endtask
 
   function automatic bit [127:0] single_error_word(bit [119:0] payload);
@@ -1439,6 +1443,331 @@ module mpls_lookup_tb #(
     return word;
   endfunction
 
+  function automatic bit [127:0] double_error_word(bit [119:0] payload);
+    bit [127:0] word;
+    int first_bit;
+    int second_bit;
+    word = encode_word(payload);
+    first_bit = $urandom_range(127);
+    second_bit = (first_bit + 1 + $urandom_range(126)) % 128;
+    word[first_bit] = ~word[first_bit];
+    word[second_bit] = ~word[second_bit];
+    return word;
+  endfunction
+
+  // A payload that forwards, with every field nonzero
+  function automatic bit [119:0] forward_payload(bit [15:0] table_id, bit [19:0] label);
+    return table_payload(1'b1, table_id, label, 4'($urandom_range(12, 1)), 20'($urandom_range(20'hFFFFF, 1)),
+                         20'($urandom_range(20'hFFFFF, 1)), 20'($urandom_range(20'hFFFFF, 1)),
+                         16'($urandom_range(16'hFFFF, 1)), 3'($urandom));
+  endfunction
+
+  // The bucket of a key, taken whole for one case
+  function automatic table_key_t claim_bucket(bit [15:0] table_id, bit [19:0] label);
+    table_key_t k;
+    k.table_id = table_id;
+    k.label = label;
+    k.bank = 3'(key_bank({table_id, label}));
+    k.bucket = 8'(key_bucket({table_id, label}));
+    k.way = '0;
+    bench.loader_ways[k.bank][k.bucket] = 8'hFF;
+    bench.loader_keys[{table_id, label}] = 1'b1;
+    return k;
+  endfunction
+
+  // A key of the bank whose bucket no other key uses. Where every bucket holds some loaded word (bank 2
+  // in the errors run), one is taken anyway, since every way of it is rewritten.
+  function automatic table_key_t claim_key(bit [15:0] table_id, int bank);
+    bit [19:0] label;
+    label = bench.find_label(table_id, bank, -1);
+    for (int tries = 0; tries < 200 && bench.loader_ways[bank][key_bucket({table_id, label})] != 8'h0; tries++) begin
+      label = bench.find_label(table_id, bank, -1);
+    end
+    return claim_bucket(table_id, label);
+  endfunction
+
+  // Ways without an error: other keys and empty words
+  function automatic void clean_ways(bit [15:0] table_id, bit [19:0] label, output bit [127:0] ways [WAYS]);
+    bit [19:0] other;
+    for (int w = 0; w < WAYS; w++) begin
+      other = 20'($urandom);
+      if (other == label) begin
+        other = ~label;
+      end
+      ways[w] = $urandom_range(1) ? encode_word(bench.random_payload(table_id, other)) : '0;
+    end
+  endfunction
+
+  function automatic bit [127:0] other_key_word(bit [15:0] table_id, bit [19:0] label, int flips);
+    bit [119:0] payload;
+    payload = bench.random_payload(table_id, label ^ 20'($urandom_range(20'hFFFFF, 1)));
+    return flips == 2 ? double_error_word(payload) : flips == 1 ? single_error_word(payload) : encode_word(payload);
+  endfunction
+
+  // Ways with a single-bit error go last, just ahead of the lookup, so that no scrub read repairs them first
+  function automatic void write_bucket(table_key_t k, bit [127:0] ways [WAYS]);
+    decoded_word_t decoded;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int w = 0; w < WAYS; w++) begin
+        decoded = decode_word(ways[w]);
+        if (decoded.corrected == pass[0]) begin
+          void'(bench.word_write_raw(k.bank, w, k.bucket, ways[w]));
+        end
+      end
+    end
+  endfunction
+
+  // A stack of the key alone, after its bucket is written
+  function automatic void lookup_case(table_key_t k, bit [127:0] ways [WAYS], bit [7:0] interface_index,
+                                      bit [3:0] action, bit hit, bit [2:0] flags, bit [119:0] payload, bit lookup_hit,
+                                      int lookup_way, string what);
+    bit [3:0][19:0] labels;
+    bit [3:0][15:0] entries;
+    write_bucket(k, ways);
+    labels = '0;
+    labels[0] = k.label;
+    entries = '0;
+    entries[0] = bench.statistics_entry(k.table_id, k.label, lookup_hit, lookup_way);
+    void'(bench.send_expected(bench.stack_header(labels, 0, interface_index), action, 0, hit, flags, payload, entries,
+                              what));
+  endfunction
+
+  // Uncorrectable words and the resolution: only one in the terminating entry's bucket drops
+  task automatic run_uncorrectable();
+    bit [15:0] table_id;
+    bit [7:0] interface_index;
+    table_key_t k;
+    table_key_t below;
+    table_key_t null_key;
+    table_key_t label_key;
+    bit [127:0] ways [WAYS];
+    bit [127:0] below_ways [WAYS];
+    bit [119:0] payload;
+    bit [119:0] copy;
+    bit [119:0] below_payload;
+    bit [3:0][19:0] labels;
+    bit [3:0][15:0] entries;
+    bit [175:0] header;
+    bit [19:0] entropy_label;
+    int match;
+    int second;
+    int error_way;
+    int corrected_way;
+    int turn;
+
+    table_id = 16'hD0D5;
+    interface_index = 8'hD5;
+    bench.map_interface(interface_index, table_id);
+
+    // The pop-only entries' buckets: explicit null, the entropy label indicator and its label
+    null_key = claim_bucket(table_id, 20'd0);
+    label_key = claim_bucket(table_id, 20'd7);
+    clean_ways(table_id, 20'd0, ways);
+    write_bucket(null_key, ways);
+    clean_ways(table_id, 20'd7, ways);
+    write_bucket(label_key, ways);
+    wait_idle();
+
+    turn = 0;
+    for (int round = 0; round < 2; round++) begin
+      // The only word of the key is uncorrectable: a miss
+      k = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, k.label, ways);
+      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, k.label));
+      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b0, 0, "the key's only word uncorrectable");
+
+      // The key uncorrectable in one way and intact in a higher one
+      k = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, k.label, ways);
+      error_way = $urandom_range(6);
+      match = $urandom_range(7, error_way + 1);
+      ways[error_way] = double_error_word(forward_payload(table_id, k.label));
+      ways[match] = encode_word(forward_payload(table_id, k.label));
+      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b1, match,
+                  "the key uncorrectable in a lower way and intact in a higher one");
+
+      // Another key's word uncorrectable below the matching way, then above it
+      for (int above = 0; above < 2; above++) begin
+        k = claim_key(table_id, turn++ % NUM_BANKS);
+        clean_ways(table_id, k.label, ways);
+        match = above ? $urandom_range(6) : $urandom_range(7, 1);
+        error_way = above ? $urandom_range(7, match + 1) : $urandom_range(match - 1);
+        payload = forward_payload(table_id, k.label);
+        ways[match] = encode_word(payload);
+        ways[error_way] = other_key_word(table_id, k.label, 2);
+        lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b010, '0, 1'b1, match,
+                    above ? "an uncorrectable way above the matching one" : "an uncorrectable way below the matching one");
+
+        // The same bucket once the word is rewritten without the error
+        ways[error_way] = other_key_word(table_id, k.label, 0);
+        lookup_case(k, ways, interface_index, payload[79:76], 1'b1, 3'b000, payload, 1'b1, match,
+                    "the uncorrectable way rewritten");
+      end
+
+      // A duplicate key and an uncorrectable way
+      k = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, k.label, ways);
+      match = $urandom_range(5);
+      second = $urandom_range(6, match + 1);
+      error_way = $urandom_range(7);
+      while (error_way == match || error_way == second) begin
+        error_way = $urandom_range(7);
+      end
+      ways[match] = encode_word(forward_payload(table_id, k.label));
+      ways[second] = encode_word(forward_payload(table_id, k.label));
+      ways[error_way] = other_key_word(table_id, k.label, 2);
+      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b110, '0, 1'b1, match,
+                  "a duplicate key and an uncorrectable way");
+
+      // A corrected and an uncorrectable way
+      k = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, k.label, ways);
+      match = $urandom_range(2, 5);
+      error_way = $urandom_range(1) ? match - 1 : match + 1;
+      corrected_way = (error_way < match) ? $urandom_range(7, match + 1) : $urandom_range(match - 1);
+      ways[match] = encode_word(forward_payload(table_id, k.label));
+      ways[error_way] = other_key_word(table_id, k.label, 2);
+      ways[corrected_way] = other_key_word(table_id, k.label, 1);
+      lookup_case(k, ways, interface_index, ACTION_DROP, 1'b0, 3'b011, '0, 1'b1, match,
+                  "a corrected and an uncorrectable way");
+
+      // A corrected error alone forwards, in another way and in the matching word itself
+      for (int own = 0; own < 2; own++) begin
+        k = claim_key(table_id, turn++ % NUM_BANKS);
+        clean_ways(table_id, k.label, ways);
+        match = $urandom_range(7);
+        corrected_way = (match + 1 + $urandom_range(6)) % WAYS;
+        payload = forward_payload(table_id, k.label);
+        if (own) begin
+          ways[match] = single_error_word(payload);
+        end else begin
+          ways[match] = encode_word(payload);
+          ways[corrected_way] = other_key_word(table_id, k.label, 1);
+        end
+        lookup_case(k, ways, interface_index, payload[79:76], 1'b1, 3'b001, payload, 1'b1, match,
+                    own ? "a corrected error in the matching word" : "a corrected error in another way");
+      end
+
+      // The terminating entry after an explicit null, and after an entropy label pair
+      for (int depth = 1; depth <= 2; depth++) begin
+        k = claim_key(table_id, turn++ % NUM_BANKS);
+        clean_ways(table_id, k.label, ways);
+        match = $urandom_range(7);
+        error_way = (match + 1 + $urandom_range(6)) % WAYS;
+        ways[match] = encode_word(forward_payload(table_id, k.label));
+        ways[error_way] = other_key_word(table_id, k.label, 2);
+        write_bucket(k, ways);
+        entropy_label = 20'($urandom_range(20'hFFFFF, 16));
+        labels = '0;
+        entries = '0;
+        if (depth == 1) begin
+          labels[1] = k.label;
+          entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
+        end else begin
+          labels = {20'd0, k.label, entropy_label, 20'd7};
+          entries[0] = bench.statistics_entry(table_id, 20'd7, 1'b0, 0);
+          entries[1] = bench.statistics_entry(table_id, entropy_label, 1'b0, 0);
+        end
+        entries[depth] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+        void'(bench.send_expected(bench.stack_header(labels, depth, interface_index), ACTION_DROP, depth, 1'b0, 3'b010,
+                                  '0, entries, depth == 1 ? "an uncorrectable way, terminating entry 1 after a null"
+                                                          : "an uncorrectable way, terminating entry 2 after ELI and EL"));
+      end
+
+      // Uncorrectable words in the buckets of the null and of the entry below the terminating one. The
+      // null's key is stored intact too, and the null is not looked up, so its entry shows no hit.
+      clean_ways(table_id, 20'd0, ways);
+      ways[$urandom_range(7)] = other_key_word(table_id, 20'd0, 2);
+      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, 20'd0));
+      ways[$urandom_range(7)] = encode_word(forward_payload(table_id, 20'd0));
+      write_bucket(null_key, ways);
+      below = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, below.label, below_ways);
+      match = $urandom_range(7);
+      error_way = (match + 1 + $urandom_range(6)) % WAYS;
+      below_payload = forward_payload(table_id, below.label);
+      below_ways[match] = encode_word(below_payload);
+      below_ways[error_way] = other_key_word(table_id, below.label, 2);
+      write_bucket(below, below_ways);
+      for (int shape = 0; shape < 3; shape++) begin
+        k = claim_key(table_id, turn++ % NUM_BANKS);
+        clean_ways(table_id, k.label, ways);
+        match = $urandom_range(7);
+        payload = forward_payload(table_id, k.label);
+        ways[match] = encode_word(payload);
+        write_bucket(k, ways);
+        labels = '0;
+        entries = '0;
+        case (shape)
+          0: begin
+            labels[0] = k.label;
+            labels[1] = below.label;
+            entries[0] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+          end
+          1: begin
+            labels[1] = k.label;
+            entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
+            entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+          end
+          default: begin
+            labels[1] = k.label;
+            labels[2] = below.label;
+            entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
+            entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+          end
+        endcase
+        void'(bench.send_expected(bench.stack_header(labels, shape == 2 ? 2 : 1, interface_index), payload[79:76], shape != 0,
+                                  1'b1, 3'b000, payload, entries,
+                                  shape == 0 ? "an uncorrectable way in the bucket of the entry below"
+                                  : shape == 1 ? "an uncorrectable way in the bucket of the null above"
+                                  : "uncorrectable ways in the buckets of the null above and the entry below"));
+      end
+
+      // TTL 0 and 1 over an uncorrectable way, as entry 0 and after a null
+      for (int ttl = 0; ttl < 2; ttl++) begin
+        k = claim_key(table_id, turn++ % NUM_BANKS);
+        clean_ways(table_id, k.label, ways);
+        match = $urandom_range(7);
+        error_way = (match + 1 + $urandom_range(6)) % WAYS;
+        ways[match] = encode_word(forward_payload(table_id, k.label));
+        ways[error_way] = other_key_word(table_id, k.label, 2);
+        write_bucket(k, ways);
+        entries = '0;
+        entries[0] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+        header = packet_header(bench.entry_with_ttl(k.label, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom,
+                               interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
+        void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 0, 1'b0, 3'b000, '0, entries,
+                                  "TTL_EXPIRED over an uncorrectable way"));
+        entries[0] = bench.statistics_entry(table_id, 20'd0, 1'b0, 0);
+        entries[1] = bench.statistics_entry(table_id, k.label, 1'b1, match);
+        header = packet_header(bench.entry_with_ttl(20'd0, 1'b0, 8'(ttl)), bench.entry(k.label, 1'b1), $urandom,
+                               $urandom, interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
+        void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 1, 1'b0, 3'b000, '0, entries,
+                                  "TTL_EXPIRED after a null over an uncorrectable way"));
+      end
+
+      // TTL 1 where the key's only word is uncorrectable
+      k = claim_key(table_id, turn++ % NUM_BANKS);
+      clean_ways(table_id, k.label, ways);
+      ways[$urandom_range(7)] = double_error_word(forward_payload(table_id, k.label));
+      write_bucket(k, ways);
+      entries = '0;
+      entries[0] = bench.statistics_entry(table_id, k.label, 1'b0, 0);
+      header = packet_header(bench.entry_with_ttl(k.label, 1'b1, 8'd1), $urandom, $urandom, $urandom, interface_index,
+                             16'($urandom), bench.next_tag(), 7'($urandom));
+      void'(bench.send_expected(header, ACTION_TTL_EXPIRED, 0, 1'b0, 3'b000, '0, entries,
+                                "TTL_EXPIRED over the key's only word, uncorrectable"));
+      wait_idle();
+
+      // The second round with random ready on both ports
+      res_ready_percent = 50;
+      stat_ready_percent = 50;
+    end
+    res_ready_percent = 100;
+    stat_ready_percent = 100;
+    wait_idle();
+  endtask
+
   // A probe plants a correctable word, overwrites it three cycles later and reads the buckets
   // two above and itself, a command every third cycle. A write-back made in spite of the cancel
   // restores the old word, or lands two buckets above where the scrub pointer has moved on.
@@ -2514,6 +2843,7 @@ module mpls_lookup_tb #(
       "mixed": run_mixed();
       "sweep": run_sweep();
       "counters": run_counters();
+      "uncorrectable": run_uncorrectable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2523,6 +2853,7 @@ module mpls_lookup_tb #(
     stat_ready_percent = 100;
     wait_idle();
     bench.check_fields();
+    bench.check_records();
     finish_bench();
   end
 
diff --git a/tb/mpls_model_pkg.sv b/tb/mpls_model_pkg.sv
index 899951a..1093fc4 100644
--- a/tb/mpls_model_pkg.sv
+++ b/tb/mpls_model_pkg.sv
@@ -457,7 +457,7 @@ package mpls_model_pkg;
         if (outcome[pop_count].corrected_uncertain) begin
           result_mask[RESULT_FLAGS + FLAG_CORRECTED] = 1'b0;
         end
-        if (!outcome[pop_count].hit) begin
+        if (!outcome[pop_count].hit || outcome[pop_count].flags[FLAG_UNCORRECTABLE]) begin
           action = ACTION_DROP;
         end else begin
           action = outcome[pop_count].payload[79:76];
