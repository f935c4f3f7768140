--- a/rtl/slice_credit.sv
+++ b/rtl/slice_credit.sv
@@ -9,12 +9,16 @@
   input  logic       dropped,
 
   output logic       admit_ok,
+  output logic       general_ok,
   output logic       in_stall,
   output logic       credit_free
 );
 
   // ADMISSION
+  // Slots 60 to 63 are kept for fragments that are next in their line, so
+  // fragments out of order can never fill every slot and stall the slice.
   assign admit_ok = slots_used != 7'd64;
+  assign general_ok = slots_used < 7'd60;
 
   // STALL
   // Up to four words can still arrive once the stall is seen at the top. The
--- a/rtl/slice_lines.sv
+++ b/rtl/slice_lines.sv
@@ -17,6 +17,7 @@
   input  logic [31:0] look_host,
   input  logic        look_parked,
   input  logic        admit_ok,
+  input  logic        general_ok,
   output logic        admit,
   output logic        drop,
   output logic        alloc_valid,
@@ -146,8 +147,11 @@
 
   assign count = look_hit ? line_count[look_line] : look_count;
   assign drop = look_valid & look_hit & (below | look_parked);
-  assign alloc_valid = look_valid & ~look_hit & line_free & admit_ok;
-  assign admit = look_valid & (look_hit ? ~below & ~look_parked & admit_ok : line_free & admit_ok);
+  // A miss is next exactly when its origin is 0. Taking that from the look
+  // register keeps the pointer compare off alloc_valid, which drives the
+  // lookup correction of every queue entry.
+  assign alloc_valid = look_valid & ~look_hit & line_free & admit_ok & (general_ok | look_origin == 7'd0);
+  assign admit = look_valid & (look_hit ? ~below & ~look_parked & admit_ok & (general_ok | at_pointer) : line_free & admit_ok & (general_ok | look_origin == 7'd0));
   assign admit_line = look_hit ? look_line : alloc_line;
   assign admit_ready = look_hit ? at_pointer : look_origin == 7'd0;
   assign admit_last = origin_wide + 8'd1 == count;
--- a/rtl/rae_slice.sv
+++ b/rtl/rae_slice.sv
@@ -42,6 +42,7 @@
   logic [31:0]         look_host;
   logic                look_parked;
   logic                admit_ok;
+  logic                general_ok;
   logic                admit;
   logic                drop;
   logic                alloc_valid;
@@ -170,6 +171,7 @@
     .look_host       (look_host),
     .look_parked     (look_parked),
     .admit_ok        (admit_ok),
+    .general_ok      (general_ok),
     .admit           (admit),
     .drop            (drop),
     .alloc_valid     (alloc_valid),
@@ -196,6 +198,7 @@
     .slot_freed  (slot_freed),
     .dropped     (dropped),
     .admit_ok    (admit_ok),
+    .general_ok  (general_ok),
     .in_stall    (in_stall),
     .credit_free (credit_free)
   );
