diff --git a/rtl/mpls_lookup.sv b/rtl/mpls_lookup.sv
index 486e2aa..b66543a 100644
--- a/rtl/mpls_lookup.sv
+++ b/rtl/mpls_lookup.sv
@@ -69,6 +69,7 @@ module mpls_lookup
   map_stage_t                            stage;
   logic [ENTRIES-1:0][UPPER_W-1:0]       label_upper;
   logic [ENTRIES-1:0][7:0]               label_bucket;
+  logic [ENTRIES-1:0]                    implicit_null;
   issue_entry_t                          issue_entry;
   side_entry_t                           side_entry;
 
@@ -139,7 +140,8 @@ module mpls_lookup
     .stage_valid       (stage_valid),
     .stage             (stage),
     .label_upper       (label_upper),
-    .label_bucket      (label_bucket)
+    .label_bucket      (label_bucket),
+    .implicit_null     (implicit_null)
   );
 
   // Context map
@@ -163,12 +165,13 @@ module mpls_lookup
   spine_hash #(
     .NUM_BANKS (NUM_BANKS)
   ) u_hash (
-    .stage        (stage),
-    .label_upper  (label_upper),
-    .label_bucket (label_bucket),
-    .map_entry    (map_entry),
-    .issue_entry  (issue_entry),
-    .side_entry   (side_entry)
+    .stage         (stage),
+    .label_upper   (label_upper),
+    .label_bucket  (label_bucket),
+    .map_entry     (map_entry),
+    .implicit_null (implicit_null),
+    .issue_entry   (issue_entry),
+    .side_entry    (side_entry)
   );
 
   // Issue queue and scheduler
diff --git a/rtl/spine_hash.sv b/rtl/spine_hash.sv
index 9f58825..e66dacd 100644
--- a/rtl/spine_hash.sv
+++ b/rtl/spine_hash.sv
@@ -2,7 +2,9 @@
 // The hash is linear, so the label part comes registered from the header
 // stage and only the table-ID part follows the map read here, which keeps
 // this SRAM-to-register path short. The results are written into the issue
-// queue and the resolver's side queue at edge 2.
+// queue and the resolver's side queue at edge 2. A terminating entry with
+// label 3 joins the early results here, from compares registered beside the
+// map stage, which keeps the classify stage's timing as it was.
 module spine_hash
   import mpls_pkg::*;
   import spine_pkg::*;
@@ -14,6 +16,7 @@ module spine_hash
   input  logic [ENTRIES-1:0][UPPER_W-1:0]      label_upper,
   input  logic [ENTRIES-1:0][7:0]              label_bucket,
   input  logic [ENTRIES-1:0][MAP_W-1:0]        map_entry,
+  input  logic [ENTRIES-1:0]                   implicit_null,
 
   output issue_entry_t                         issue_entry,
   output side_entry_t                          side_entry
@@ -93,7 +96,7 @@ module spine_hash
     side_entry.tc = stage.tc;
     side_entry.ttl = stage.ttl;
     side_entry.pop_count = stage.pop_count;
-    side_entry.early = stage.early;
+    side_entry.early = stage.early | implicit_null[term];
     side_entry.early_action = stage.early_action;
     side_entry.captured = term_lookup;
     side_entry.consumed = stage.consumed;
diff --git a/rtl/spine_header.sv b/rtl/spine_header.sv
index 7069751..7718c9c 100644
--- a/rtl/spine_header.sv
+++ b/rtl/spine_header.sv
@@ -3,7 +3,8 @@
 // following cycle, while the context map is addressed, and everything that
 // later stages need is registered at edge 1 beside the map read. CONTEXT is
 // written from the header register, so the header taken right after the
-// command is classified with the new value.
+// command is classified with the new value. Each entry's compare with label
+// 3 is registered at edge 1 as well, for the hash stage to select.
 module spine_header
   import mpls_pkg::*;
   import spine_pkg::*;
@@ -33,7 +34,8 @@ module spine_header
   output logic                               stage_valid,
   output map_stage_t                         stage,
   output logic [ENTRIES-1:0][UPPER_W-1:0]    label_upper,
-  output logic [ENTRIES-1:0][7:0]            label_bucket
+  output logic [ENTRIES-1:0][7:0]            label_bucket,
+  output logic [ENTRIES-1:0]                 implicit_null
 );
 
   header_t                          header;
@@ -64,6 +66,7 @@ module spine_header
   map_stage_t                       stage_next;
   logic [ENTRIES-1:0][UPPER_W-1:0]  upper_next;
   logic [ENTRIES-1:0][7:0]          bucket_next;
+  logic [ENTRIES-1:0]               implicit_null_next;
 
   // Header register
   clock_gate u_header_gate (
@@ -182,6 +185,18 @@ module spine_header
     label_bucket <= bucket_next;
   end
 
+  // Implicit null compares
+  // These flops take the plain clock, with no enable or reset, to match the
+  // spare flops of the metal fix. They follow the header register, which
+  // changes only on accept, so they hold the compares of the header in stage
+  // in every cycle that stage_valid is set.
+  always_comb
+    for (int i = 0; i < ENTRIES; i++)
+      implicit_null_next[i] = header.data[32*i+12 +: LABEL_W] == LABEL_IMPLICIT_NULL;
+
+  always_ff @(posedge clk)
+    implicit_null <= implicit_null_next;
+
   always_ff @(posedge clk)
     if (!rst_n)
       stage_valid <= 1'b0;
diff --git a/rtl/spine_pkg.sv b/rtl/spine_pkg.sv
index 471de39..bfa2df6 100644
--- a/rtl/spine_pkg.sv
+++ b/rtl/spine_pkg.sv
@@ -20,6 +20,7 @@ package spine_pkg;
   // Labels with a fixed meaning
   localparam logic [LABEL_W-1:0] LABEL_IPV4_NULL = 20'd0;
   localparam logic [LABEL_W-1:0] LABEL_IPV6_NULL = 20'd2;
+  localparam logic [LABEL_W-1:0] LABEL_IMPLICIT_NULL = 20'd3;
   localparam logic [LABEL_W-1:0] LABEL_ENTROPY_INDICATOR = 20'd7;
 
   // Command opcodes
