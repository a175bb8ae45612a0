--- a/rtl/celestine_tre.sv
+++ b/rtl/celestine_tre.sv
@@ -129,6 +129,7 @@
   logic                   pick_valid;
   logic [NUM_STREAMS-1:0] pick_stream;
   logic [NUM_STREAMS-1:0] slot_open;
+  logic                   refill_to_head;
   logic [NUM_STREAMS-1:0] fill_stream;
   logic                   refill_valid;
   logic [127:0]           read_entry;
@@ -186,6 +187,7 @@
     .pick_valid         (pick_valid),
     .pick_stream        (pick_stream),
     .slot_open          (slot_open),
+    .refill_to_head     (refill_to_head),
     .fill_stream        (fill_stream),
     .refill_valid       (refill_valid),
     .read_entry         (read_entry),
@@ -207,6 +209,7 @@
     .pick_valid     (pick_valid),
     .pick_stream    (pick_stream),
     .slot_open      (slot_open),
+    .refill_to_head (refill_to_head),
     .fill_stream    (fill_stream),
     .refill_valid   (refill_valid),
     .read_entry     (read_entry),
--- a/rtl/tre_desc_store.sv
+++ b/rtl/tre_desc_store.sv
@@ -19,6 +19,7 @@
   input  logic                   pick_valid,
   input  logic [NUM_STREAMS-1:0] pick_stream,
   input  logic [NUM_STREAMS-1:0] slot_open,
+  input  logic                   refill_to_head,
   output logic [NUM_STREAMS-1:0] fill_stream,
   output logic [NUM_STREAMS-1:0] queue_nonempty,
   output logic                   refill_valid,
@@ -85,6 +86,9 @@
   // other cycle takes an intake write first, then a planned fill read, except
   // the B cycle, whose queue bookkeeping already uses the link table. A plan
   // for the stream whose fill launched in the last cycle is stale and dropped.
+  // Picks back to back leave the port no free cycle, so the fill of a stream
+  // picked with an empty next slot is planned in its B cycle and goes in the
+  // row and column update that follows.
   assign write_wanted = store_write_valid & alloc_ready_q;
   assign write_taken  = write_wanted & ~pick_valid;
   assign fill_go      = fill_plan_valid_q
@@ -157,6 +161,9 @@
   logic [NUM_STREAMS-1:0] fill_candidates;
   logic [NUM_STREAMS-1:0] fill_select;
   logic [7:0]             fill_entry;
+  logic                   refill_push;
+  logic                   refill_fill;
+  logic [7:0]             refill_fill_entry;
 
   // The plan skips the stream whose fill arrives now and the stream whose
   // refill is booked in this B cycle, because their slot or queue head
@@ -174,18 +181,27 @@
     end
   end
 
+  // A refill that loads the head leaves the next slot open. That stream is
+  // planned first, from its queue as it stands after this edge.
+  assign refill_push       = write_taken & |(push_stream & refill_stream_q);
+  assign refill_fill       = refill_pending_q
+                           & refill_valid_q
+                           & refill_to_head
+                           & (~pop_last | refill_push);
+  assign refill_fill_entry = pop_last ? alloc_entry_q : pop_link;
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       fill_plan_valid_q  <= 1'b0;
       fill_plan_stream_q <= '0;
     end else begin
-      fill_plan_valid_q  <= |fill_candidates;
-      fill_plan_stream_q <= fill_select;
+      fill_plan_valid_q  <= refill_fill | (|fill_candidates);
+      fill_plan_stream_q <= refill_fill ? refill_stream_q : fill_select;
     end
   end
 
   always_ff @(posedge clk) begin
-    fill_plan_entry_q <= fill_entry;
+    fill_plan_entry_q <= refill_fill ? refill_fill_entry : fill_entry;
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/tre_scheduler.sv
+++ b/rtl/tre_scheduler.sv
@@ -19,6 +19,7 @@
   output logic                   pick_valid,
   output logic [NUM_STREAMS-1:0] pick_stream,
   output logic [NUM_STREAMS-1:0] slot_open,
+  output logic                   refill_to_head,
   input  logic [NUM_STREAMS-1:0] fill_stream,
   input  logic [NUM_STREAMS-1:0] queue_nonempty,
   input  logic                   refill_valid,
@@ -367,7 +368,10 @@
   assign pick_valid        = pick_enable & (|eligible);
   assign pick_stream       = winner & {NUM_STREAMS{pick_enable}};
 
-  assign slot_open = ~next_valid_q & {NUM_STREAMS{enable_q}};
+  // The refill of a stream picked with an empty next slot loads its head.
+  // Its fill waits while the engine is disabled, as every fill does.
+  assign slot_open      = ~next_valid_q & {NUM_STREAMS{enable_q}};
+  assign refill_to_head = enable_q & |(refill_owner_q & ~head_valid_q);
 
   // Winner mux
   logic [47:0] winner_address;
