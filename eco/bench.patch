diff --git a/tb/README.rst b/tb/README.rst
index 774f041..e450faf 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,7 +94,8 @@ classes        the design review's stacks, entropy labels equal to context
                labels, explicit null, context labels and their prefix written
                between packets, TTL 0 and 1, short stacks, PAYLOAD,
                STACK_EXCEPTION, invalid map entries and the platform space,
-               then 700 random stacks of every class
+               the implicit_null cases, then 700 random stacks of every
+               class, label 3 among them
 throughbus     single words with gaps of one to eight cycles, bursts and long
                idles, with lookups running
 reset          resets of 1, 3, 4 and 20 edges in mid-traffic, one during the
@@ -135,13 +136,29 @@ uncorrectable  uncorrectable words in the terminating entry's bucket, which
                and of an entry below the terminating one, which forward;
                TTL 0 and 1 over uncorrectable ways; all twice, the second
                time with random ready
+implicit_null  label 3 terminating at each of the four positions, with the
+               bottom there and lower, under null 2, an entropy pair, a
+               context label and a context label over a null, which drop;
+               3 beside an uncorrectable or a corrected way, stored twice,
+               its only word uncorrectable and its map entry invalid, which
+               drop with the flags zero; 3 as the entropy label and as a
+               context label of prefix 0, which pop, and with context labels
+               disabled or of another prefix, which drop; TTL 0, 1 and 2;
+               3 below the bottom and below the terminating entry; every
+               other reserved label and 3 with one of bits 4 to 19 set,
+               which forward; then 60 items back to back with ordinary,
+               expired and payload packets, CONTEXT writes between two
+               packets and other commands, twice, the second time with
+               random ready
 ============== ==============================================================
 
 Sign-off takes at most twelve runs, so the uncorrectable run is not listed
 in ``designs/mpls_lookup.json``. The errors run ends with its cases, and
 ``+test=uncorrectable`` runs them alone. Each of its cases is given in
 full, the result and the statistics record, as well as checked against
-the model, and the run prints how many were checked.
+the model, and the run prints how many were checked. In the same way the
+classes run takes the implicit_null cases of release 1.4 before its
+random stacks, and ``+test=implicit_null`` runs them alone.
 
 The workload prints ``FIGURE cycles_per_packet``, ``FIGURE latency_cycles``
 (the largest single-lookup latency over the banks) and ``FIGURE
diff --git a/tb/mpls_bench_pkg.sv b/tb/mpls_bench_pkg.sv
index 15157ec..7146689 100644
--- a/tb/mpls_bench_pkg.sv
+++ b/tb/mpls_bench_pkg.sv
@@ -435,21 +435,27 @@ package mpls_bench_pkg;
       return check.id;
     endfunction
 
+    // Every case that fails is named, also past the printed mismatches
     function void check_records();
       int id;
+      int errors_at_start;
       foreach (record_checks[i]) begin
         id = record_checks[i].id;
+        errors_at_start = errors;
         if (!replies.exists(id) || !statistics.exists(id)) begin
           fail($sformatf("%s: no result or statistics record for header %0d", record_checks[i].what, id));
-          continue;
-        end
-        if (replies[id] != record_checks[i].result) begin
-          fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
-                         describe_result(record_checks[i].result), describe_result(replies[id])));
+        end else begin
+          if (replies[id] != record_checks[i].result) begin
+            fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
+                           describe_result(record_checks[i].result), describe_result(replies[id])));
+          end
+          if (statistics[id] != record_checks[i].statistics) begin
+            fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
+                           describe_statistics(record_checks[i].statistics), describe_statistics(statistics[id])));
+          end
         end
-        if (statistics[id] != record_checks[i].statistics) begin
-          fail($sformatf("%s, header %0d:\n  the case gives %s\n  got            %s", record_checks[i].what, id,
-                         describe_statistics(record_checks[i].statistics), describe_statistics(statistics[id])));
+        if (errors != errors_at_start) begin
+          $display("CASE FAILED %s, header %0d", record_checks[i].what, id);
         end
       end
       if (record_checks.size() > 0) begin
@@ -605,10 +611,11 @@ package mpls_bench_pkg;
     function bit [31:0] class_entry(bit [15:0] table_id, bit bottom);
       bit [19:0] label;
       bit [7:0] ttl;
-      case ($urandom_range(13))
+      case ($urandom_range(14))
         0: label = 20'd0;
         1: label = 20'd2;
         2, 3: label = 20'd7;
+        14: label = 20'd3;
         4: label = 20'hABC05;
         5: label = 20'hABC42;
         6: label = {12'hABC, 8'($urandom)};
diff --git a/tb/mpls_lookup_tb.sv b/tb/mpls_lookup_tb.sv
index 0af14de..11130d8 100644
--- a/tb/mpls_lookup_tb.sv
+++ b/tb/mpls_lookup_tb.sv
@@ -2577,6 +2577,9 @@ module mpls_lookup_tb;
     measure_latency(packet_header(bench.entry_with_ttl(20'd3000, 1'b1, 8'd0), $urandom, $urandom, $urandom,
                                   interface_index, 16'($urandom), bench.next_tag(), 7'h0), 1'b1, latency);
 
+    // Implicit null, directed
+    run_implicit_null();
+
     // Random stacks of every class, with CONTEXT and map writes among them
     repeat (700) begin
       choice = $urandom_range(99);
@@ -2597,6 +2600,334 @@ module mpls_lookup_tb;
     wait_idle();
   endtask
 
+  // Table with the label's bucket free, mapped at the index
+  function automatic bit [15:0] table_with_free_bucket(bit [15:0] first, bit [19:0] label, bit [7:0] index);
+    bit [15:0] table_id;
+    table_id = first;
+    while (bench.loader_ways[key_bank({table_id, label})][key_bucket({table_id, label})] != 8'h0) begin
+      table_id++;
+    end
+    bench.map_interface(index, table_id);
+    return table_id;
+  endfunction
+
+  // Statistics records of a walk
+  function automatic bit [3:0][15:0] popped_records(bit [3:0][19:0] labels, bit [3:0][15:0] tables, int count);
+    bit [3:0][15:0] records;
+    records = '0;
+    for (int i = 0; i < count; i++) begin
+      records[i] = bench.statistics_entry(tables[i], labels[i], 1'b0, 0);
+    end
+    return records;
+  endfunction
+
+  function automatic bit [3:0][15:0] walk_records(bit [3:0][19:0] labels, bit [3:0][15:0] tables, int k, bit hit,
+                                                  int way);
+    bit [3:0][15:0] records;
+    records = popped_records(labels, tables, k);
+    records[k] = bench.statistics_entry(tables[k], labels[k], hit, way);
+    return records;
+  endfunction
+
+  // Stack with every entry given
+  function automatic bit [175:0] full_stack(bit [3:0][19:0] labels, int bottom, bit [7:0] interface_index);
+    bit [31:0] entries [4];
+    for (int i = 0; i < 4; i++) begin
+      entries[i] = bench.entry(labels[i], i == bottom);
+    end
+    return packet_header(entries[0], entries[1], entries[2], entries[3], interface_index, 16'($urandom),
+                         bench.next_tag(), 7'($urandom));
+  endfunction
+
+  // Label 3 at the terminating entry and in the pop-only classes
+  task automatic run_implicit_null();
+    bit [15:0] table_interface;
+    bit [15:0] table_context;
+    bit [15:0] table_error;
+    bit [7:0] interface_index;
+    bit [7:0] error_interface;
+    bit [19:0] ordinary_label;
+    bit [19:0] entropy_label;
+    bit [19:0] reserved [$];
+    table_key_t null_key;
+    table_key_t context_key;
+    table_key_t ordinary_key;
+    table_key_t context_ordinary_key;
+    table_key_t reserved_key;
+    table_key_t k;
+    bit [119:0] ordinary_payload;
+    bit [119:0] context_payload;
+    bit [119:0] payload;
+    bit [127:0] ways [WAYS];
+    bit [3:0][19:0] labels;
+    bit [3:0][15:0] tables;
+    bit [3:0][15:0] records;
+    bit [175:0] header;
+    int position;
+    int match;
+    int second;
+    int error_way;
+    int id;
+    int checked;
+
+    // Tables, words and context prefix
+    interface_index = 8'h33;
+    table_interface = table_with_free_bucket(16'h3303, 20'd3, interface_index);
+    table_context = table_with_free_bucket(16'h0333, 20'd3, 8'h03);
+    ordinary_label = bench.find_label(table_interface, -1, -1);
+    while (ordinary_label[19:8] == 12'hABC || ordinary_label[19:8] == 12'h000) begin
+      ordinary_label = bench.find_label(table_interface, -1, -1);
+    end
+    null_key = bench.load_payload(table_interface, 20'd3, forward_payload(table_interface, 20'd3));
+    context_key = bench.load_payload(table_context, 20'd3, forward_payload(table_context, 20'd3));
+    ordinary_payload = forward_payload(table_interface, ordinary_label);
+    ordinary_key = bench.load_payload(table_interface, ordinary_label, ordinary_payload);
+    context_payload = forward_payload(table_context, ordinary_label);
+    context_ordinary_key = bench.load_payload(table_context, ordinary_label, context_payload);
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      repeat (2) void'(bench.load_key(table_interface, b, -1));
+    end
+    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
+    wait_idle();
+    checked = bench.record_checks.size();
+
+    // Terminating at each position
+    for (int k_index = 0; k_index < 4; k_index++) begin
+      for (int bottom_there = 0; bottom_there < 2; bottom_there++) begin
+        entropy_label = 20'($urandom_range(20'hFFFFF, 16));
+        case (k_index)
+          0: labels = {ordinary_label, 20'd7, ordinary_label, 20'd3};
+          1: labels = {20'd7, ordinary_label, 20'd3, 20'd0};
+          2: labels = {ordinary_label, 20'd3, entropy_label, 20'd7};
+          default: labels = {20'd3, 20'd2, 20'd0, 20'd2};
+        endcase
+        tables = {4{table_interface}};
+        records = walk_records(labels, tables, k_index, 1'b1, null_key.way);
+        void'(bench.send_expected(full_stack(labels, bottom_there ? k_index : (k_index == 3 ? -1 : 3), interface_index),
+                                  ACTION_DROP, k_index, 1'b0, 3'b000, '0, records,
+                                  $sformatf("implicit null terminating entry %0d", k_index)));
+      end
+    end
+
+    // Under each pop-only class
+    labels = {20'd0, 20'd0, 20'd3, 20'd2};
+    records = walk_records(labels, {4{table_interface}}, 1, 1'b1, null_key.way);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
+                              "implicit null under null 2"));
+    labels = {20'd0, 20'd3, 20'h00F03, 20'd7};
+    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, null_key.way);
+    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null under ELI and an entropy label"));
+    labels = {ordinary_label, ordinary_label, 20'd3, 20'hABC03};
+    tables = {table_context, table_context, table_context, table_interface};
+    records = walk_records(labels, tables, 1, 1'b1, context_key.way);
+    void'(bench.send_expected(full_stack(labels, -1, interface_index), ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
+                              "implicit null under a context label"));
+    labels = {ordinary_label, 20'd3, 20'd0, 20'hABC03};
+    tables = {table_context, table_context, table_context, table_interface};
+    records = walk_records(labels, tables, 2, 1'b1, context_key.way);
+    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null under a context label and a null"));
+
+    // Entropy label 3
+    labels = {20'd3, ordinary_label, 20'd3, 20'd7};
+    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, ordinary_key.way);
+    void'(bench.send_expected(full_stack(labels, 2, interface_index), ordinary_payload[79:76], 2, 1'b1, 3'b000,
+                              ordinary_payload, records, "implicit null as the entropy label"));
+    labels = {ordinary_label, 20'd3, 20'd3, 20'd7};
+    records = popped_records(labels, {4{table_interface}}, 2);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null as the entropy label at the bottom"));
+    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, null_key.way);
+    void'(bench.send_expected(full_stack(labels, 2, interface_index), ACTION_DROP, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null under the entropy label 3"));
+
+    // Context label 3, prefix 0
+    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
+    labels = {20'd3, 20'd3, ordinary_label, 20'd3};
+    tables = {table_context, table_context, table_context, table_interface};
+    records = walk_records(labels, tables, 1, 1'b1, context_ordinary_key.way);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), context_payload[79:76], 1, 1'b1, 3'b000,
+                              context_payload, records, "implicit null as a context label of prefix 0"));
+    labels = {ordinary_label, ordinary_label, 20'd3, 20'd0};
+    tables = {table_context, table_context, table_interface, table_interface};
+    records = walk_records(labels, tables, 2, 1'b1, context_ordinary_key.way);
+    void'(bench.send_expected(full_stack(labels, 2, interface_index), context_payload[79:76], 2, 1'b1, 3'b000,
+                              context_payload, records, "implicit null as a context label under a null"));
+    labels = {ordinary_label, 20'd3, 20'd3, 20'd7};
+    tables = {table_context, table_interface, table_interface, table_interface};
+    records = walk_records(labels, tables, 3, 1'b1, context_ordinary_key.way);
+    void'(bench.send_expected(full_stack(labels, 3, interface_index), context_payload[79:76], 3, 1'b1, 3'b000,
+                              context_payload, records, "implicit null as the entropy label, then as a context label"));
+    labels = {20'd3, 20'd3, 20'd3, 20'd0};
+    records = popped_records(labels, {4{table_interface}}, 2);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null as a context label at the bottom"));
+    labels = {20'd3, 20'd3, 20'd3, 20'd3};
+    records = popped_records(labels, {table_context, table_context, table_context, table_interface}, 4);
+    void'(bench.send_expected(full_stack(labels, -1, interface_index), ACTION_STACK_EXCEPTION, 4, 1'b0, 3'b000, '0,
+                              records, "four context labels of 3"));
+    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_0000));
+    labels = {20'd3, 20'd3, ordinary_label, 20'd3};
+    records = walk_records(labels, {4{table_interface}}, 0, 1'b1, null_key.way);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
+                              "implicit null with context labels of prefix 0 disabled"));
+    void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
+                              "implicit null with another context prefix"));
+
+    // TTL 0 to 2
+    for (int ttl = 0; ttl < 3; ttl++) begin
+      records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_interface}}, 0, 1'b1, null_key.way);
+      header = packet_header(bench.entry_with_ttl(20'd3, 1'b1, 8'(ttl)), $urandom, $urandom, $urandom, interface_index,
+                             16'($urandom), bench.next_tag(), 7'($urandom));
+      void'(bench.send_expected(header, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_DROP, 0, 1'b0, 3'b000, '0, records,
+                                $sformatf("implicit null at entry 0 with TTL %0d", ttl)));
+      records = walk_records({20'd0, 20'd0, 20'd3, 20'd0}, {4{table_interface}}, 1, 1'b1, null_key.way);
+      header = packet_header(bench.entry_with_ttl(20'd0, 1'b0, 8'(ttl)), bench.entry(20'd3, 1'b1), $urandom, $urandom,
+                             interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
+      void'(bench.send_expected(header, ttl < 2 ? ACTION_TTL_EXPIRED : ACTION_DROP, 1, 1'b0, 3'b000, '0, records,
+                                $sformatf("implicit null under a null with TTL %0d", ttl)));
+    end
+
+    // Below the bottom
+    labels = {20'd3, 20'd3, 20'd3, ordinary_label};
+    records = walk_records(labels, {4{table_interface}}, 0, 1'b1, ordinary_key.way);
+    void'(bench.send_expected(full_stack(labels, 0, interface_index), ordinary_payload[79:76], 0, 1'b1, 3'b000,
+                              ordinary_payload, records, "implicit null below the bottom of the stack"));
+    labels = {20'd3, 20'd3, 20'd3, 20'd0};
+    records = popped_records(labels, {4{table_interface}}, 1);
+    void'(bench.send_expected(full_stack(labels, 0, interface_index), ACTION_PAYLOAD, 1, 1'b0, 3'b000, '0, records,
+                              "implicit null below a null at the bottom"));
+    labels = {20'd3, 20'd3, 20'h54321, 20'd7};
+    records = popped_records(labels, {4{table_interface}}, 2);
+    void'(bench.send_expected(full_stack(labels, 1, interface_index), ACTION_PAYLOAD, 2, 1'b0, 3'b000, '0, records,
+                              "implicit null below an entropy pair at the bottom"));
+    labels = {20'd3, ordinary_label, 20'd0, 20'd2};
+    records = walk_records(labels, {4{table_interface}}, 2, 1'b1, ordinary_key.way);
+    for (int bottom = -1; bottom < 3; bottom += 3) begin
+      void'(bench.send_expected(full_stack(labels, bottom, interface_index), ordinary_payload[79:76], 2, 1'b1, 3'b000,
+                                ordinary_payload, records, bottom < 0 ? "implicit null under the terminating entry"
+                                                                      : "implicit null below the bottom, under a pair of nulls"));
+    end
+
+    // Misses and error flags
+    error_interface = 8'h36;
+    void'(bench.map_write(0, 8'h37, {1'b0, 15'($urandom), table_interface}));
+    records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_interface}}, 0, 1'b0, 0);
+    void'(bench.send_expected(full_stack({20'd0, 20'd0, 20'd0, 20'd3}, 0, 8'h37), ACTION_DROP, 0, 1'b0, 3'b000, '0,
+                              records, "implicit null with its map entry invalid"));
+    for (int error_case = 0; error_case < 4; error_case++) begin
+      table_error = table_with_free_bucket(16'h3E00 + 16'(error_case << 8), 20'd3, error_interface);
+      k = claim_bucket(table_error, 20'd3);
+      clean_ways(table_error, 20'd3, ways);
+      match = $urandom_range(5);
+      error_way = $urandom_range(7, match + 1);
+      payload = forward_payload(table_error, 20'd3);
+      case (error_case)
+        0: begin
+          ways[match] = encode_word(payload);
+          ways[error_way] = other_key_word(table_error, 20'd3, 2);
+        end
+        1: begin
+          ways[match] = encode_word(payload);
+          ways[error_way] = other_key_word(table_error, 20'd3, 1);
+        end
+        2: begin
+          second = error_way;
+          ways[match] = encode_word(payload);
+          ways[second] = encode_word(forward_payload(table_error, 20'd3));
+        end
+        default: begin
+          ways[match] = double_error_word(payload);
+          match = -1;
+        end
+      endcase
+      write_bucket(k, ways);
+      records = walk_records({20'd0, 20'd0, 20'd0, 20'd3}, {4{table_error}}, 0, match >= 0, match >= 0 ? match : 0);
+      void'(bench.send_expected(full_stack({20'd0, 20'd0, 20'd0, 20'd3}, 0, error_interface), ACTION_DROP, 0, 1'b0,
+                                3'b000, '0, records,
+                                error_case == 0 ? "implicit null with an uncorrectable way beside its word"
+                                : error_case == 1 ? "implicit null with a corrected way beside its word"
+                                : error_case == 2 ? "implicit null stored twice"
+                                : "implicit null whose only word is uncorrectable"));
+    end
+
+    // Other reserved labels and near misses
+    reserved = '{20'd1, 20'd4, 20'd5, 20'd6};
+    for (int value = 8; value < 16; value++) begin
+      reserved.push_back(20'(value));
+    end
+    for (int bit_index = 4; bit_index < 20; bit_index++) begin
+      reserved.push_back(20'd3 ^ (20'd1 << bit_index));
+    end
+    foreach (reserved[i]) begin
+      payload = forward_payload(table_interface, reserved[i]);
+      reserved_key = bench.load_payload(table_interface, reserved[i], payload);
+      position = $urandom_range(3);
+      for (int j = 0; j < 4; j++) begin
+        labels[j] = (j < position) ? ($urandom_range(1) ? 20'd0 : 20'd2) : (j == position ? reserved[i] : 20'd3);
+      end
+      records = walk_records(labels, {4{table_interface}}, position, 1'b1, reserved_key.way);
+      void'(bench.send_expected(full_stack(labels, $urandom_range(1) ? position : -1, interface_index),
+                                payload[79:76], position, 1'b1, 3'b000, payload, records,
+                                $sformatf("reserved label %0d terminating entry %0d", reserved[i], position)));
+    end
+    wait_idle();
+
+    // Back to back with other traffic, then with random ready
+    for (int round = 0; round < 2; round++) begin
+      repeat (60) begin
+        case ($urandom_range(9))
+          0, 1: begin
+            position = $urandom_range(3);
+            for (int j = 0; j < 4; j++) begin
+              labels[j] = (j < position) ? ($urandom_range(1) ? 20'd0 : 20'd2) : (j == position ? 20'd3 : ordinary_label);
+            end
+            id = bench.send_stack(labels, $urandom_range(1) ? position : -1, interface_index);
+            bench.expect_fields(id, ACTION_DROP, position, 1'b0);
+          end
+          2: begin
+            id = bench.send_stack({20'd3, 20'd3, 20'd3, ordinary_label}, $urandom_range(3) - 1, interface_index);
+            bench.expect_fields(id, ordinary_payload[79:76], 0, 1'b1);
+          end
+          3: begin
+            id = bench.send_stack({ordinary_label, 20'd3, 20'd3, 20'd7}, 2, interface_index);
+            bench.expect_fields(id, ACTION_DROP, 2, 1'b0);
+          end
+          4: begin
+            header = packet_header(bench.entry_with_ttl(20'd3, 1'b0, 8'($urandom_range(1))), bench.entry(20'd3, 1'b1),
+                                   $urandom, $urandom, interface_index, 16'($urandom), bench.next_tag(), 7'($urandom));
+            bench.expect_fields(bench.push_header(header), ACTION_TTL_EXPIRED, 0, 1'b0);
+          end
+          5: begin
+            id = bench.send_stack({20'd3, 20'd3, 20'd0, 20'd2}, 1, interface_index);
+            bench.expect_fields(id, ACTION_PAYLOAD, 2, 1'b0);
+          end
+          6: void'(bench.send_class_stack(interface_index, table_interface));
+          7: begin
+            void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1000));
+            id = bench.send_stack({ordinary_label, ordinary_label, ordinary_label, 20'd3}, 1, interface_index);
+            bench.expect_fields(id, context_payload[79:76], 1, 1'b1);
+            void'(bench.register_write(REGISTER_CONTEXT, 32'h0000_1ABC));
+            id = bench.send_stack({ordinary_label, ordinary_label, ordinary_label, 20'd3}, 1, interface_index);
+            bench.expect_fields(id, ACTION_DROP, 0, 1'b0);
+          end
+          8: void'(bench.word_read($urandom_range(1), null_key.bank, null_key.way, null_key.bucket));
+          default: void'(bench.send_random_command(interface_index, table_interface));
+        endcase
+      end
+      wait_idle();
+      res_ready_percent = 50;
+      stat_ready_percent = 50;
+    end
+    res_ready_percent = 100;
+    stat_ready_percent = 100;
+    void'(bench.register_write(REGISTER_CONTEXT, 32'h0));
+    wait_idle();
+    $display("implicit null: %0d cases given in full", bench.record_checks.size() - checked);
+  endtask
+
   // Packet data bus with gaps, bursts and long idles
   task automatic run_throughbus();
     bit [15:0] table_id;
@@ -2842,6 +3173,7 @@ module mpls_lookup_tb;
       "sweep": run_sweep();
       "counters": run_counters();
       "uncorrectable": run_uncorrectable();
+      "implicit_null": run_implicit_null();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/mpls_model_pkg.sv b/tb/mpls_model_pkg.sv
index 1093fc4..74091ba 100644
--- a/tb/mpls_model_pkg.sv
+++ b/tb/mpls_model_pkg.sv
@@ -449,6 +449,9 @@ package mpls_model_pkg;
         action = ACTION_PAYLOAD;
       end else if (pop_count == 4) begin
         action = ACTION_STACK_EXCEPTION;
+      end else if (label[pop_count] == 20'd3) begin
+        // Implicit null at the terminating entry
+        action = ACTION_DROP;
       end else begin
         result[RESULT_FLAGS +: 3] = outcome[pop_count].flags;
 
