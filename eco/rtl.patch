diff --git a/rtl/spine_classify.sv b/rtl/spine_classify.sv
index 18f2c83..93a8f1d 100644
--- a/rtl/spine_classify.sv
+++ b/rtl/spine_classify.sv
@@ -1,8 +1,9 @@
 // Entry classes of a header and the context-map index of each entry.
 // Each present entry takes the first matching class of ELI, EL, NULL,
 // CONTEXT and ORDINARY, and the walk result that needs no lookup (TTL
-// expiry, payload, stack exception) is settled here, so later stages carry
-// only the few bits that the resolver needs.
+// expiry, payload, stack exception, implicit null at the terminating entry)
+// is settled here, so later stages carry only the few bits that the
+// resolver needs.
 module spine_classify
   import spine_pkg::*;
 (
@@ -93,6 +94,8 @@ module spine_classify
       early_action = ACTION_STACK_EXCEPTION;
     else if (pop_count[2] | ~present[pop_count[1:0]])
       early_action = ACTION_PAYLOAD;
+    else if (label[pop_count[1:0]] == LABEL_IMPLICIT_NULL)
+      early_action = ACTION_DROP;
     else begin
       early = 1'b0;
       early_action = ACTION_DROP;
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
