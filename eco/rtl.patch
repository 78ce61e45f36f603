--- a/rtl/spine_resolver.sv
+++ b/rtl/spine_resolver.sv
@@ -32,6 +32,7 @@
   side_entry_t          side;
 
   logic                 hit;
+  logic                 forward;
   logic                 table_result;
   logic [3:0]           action;
   logic [RES_W-1:0]     result_next;
@@ -72,13 +73,17 @@
   assign side = side_queue[read_pointer];
 
   // Packet result
+  // An uncorrectable word anywhere in the terminating entry's bucket drops the packet, since the
+  // matching way may be the damaged one or hide a lower-numbered match. The statistics record
+  // still reports the lookup's hit and way.
   assign hit = side.captured & gathered.hit;
-  assign table_result = ~side.early & hit;
+  assign forward = hit & ~gathered.err[1];
+  assign table_result = ~side.early & forward;
 
   always_comb begin
     if (side.early)
       action = side.early_action;
-    else if (hit)
+    else if (forward)
       action = gathered.data[79:76];
     else
       action = ACTION_DROP;
