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
@@ -61,6 +62,7 @@
   logic [7:0]             push_tail;
   logic                   write_wanted;
   logic                   write_taken;
+  logic                   pick_reads;
   logic                   fill_go;
   logic                   pop_valid;
   logic [NUM_STREAMS-1:0] pop_stream;
@@ -81,17 +83,18 @@
   logic [63:0] read_low;
   logic [63:0] read_high;
 
-  // The cycle of a pick launches the refill read at its closing edge. Every
-  // other cycle takes an intake write first, then a planned fill read, except
-  // the B cycle, whose queue bookkeeping already uses the link table. A plan
-  // for the stream whose fill launched in the last cycle is stale and dropped.
+  // A pick cycle reads the winner's queue head for its refill, or the planned
+  // fill when that queue is empty. Every other cycle takes an intake write
+  // first, then a planned fill read, except the B cycle, whose queue
+  // bookkeeping already uses the link table. A plan for the stream whose fill
+  // launched in the last cycle is stale and dropped.
   assign write_wanted = store_write_valid & alloc_ready_q;
   assign write_taken  = write_wanted & ~pick_valid;
+  assign pick_reads   = pick_valid & |(pick_stream & queue_nonempty_q);
   assign fill_go      = fill_plan_valid_q
                       & ~(|(fill_plan_stream_q & fill_stream_q))
-                      & ~write_wanted
-                      & ~pick_valid
-                      & ~refill_pending_q;
+                      & ~refill_pending_q
+                      & (pick_valid ? ~pick_reads : ~write_wanted);
 
   always_comb begin
     refill_entry = '0;
@@ -100,8 +103,8 @@
     end
   end
 
-  assign plan_address = write_wanted ? alloc_entry_q : fill_plan_entry_q;
-  assign ram_address  = pick_valid ? refill_entry : plan_address;
+  assign plan_address = write_taken ? alloc_entry_q : fill_plan_entry_q;
+  assign ram_address  = pick_reads ? refill_entry : plan_address;
   assign ram_enable   = pick_valid | write_wanted | fill_go;
   assign ram_write    = write_taken;
 
@@ -157,13 +160,16 @@
   logic [NUM_STREAMS-1:0] fill_candidates;
   logic [NUM_STREAMS-1:0] fill_select;
   logic [7:0]             fill_entry;
-
-  // The plan skips the stream whose fill arrives now and the stream whose
-  // refill is booked in this B cycle, because their slot or queue head
-  // changes at this edge.
+  logic                   refill_push;
+  logic                   refill_fill;
+  logic [7:0]             refill_fill_entry;
+  logic                   push_fill;
+
+  // The plan skips the stream whose refill is booked in this B cycle, because
+  // its slot and queue head change at this edge. A next slot that an arriving
+  // fill loads is not open.
   assign fill_candidates = slot_open
                          & queue_nonempty_q
-                         & ~fill_stream_q
                          & ~(refill_stream_q & {NUM_STREAMS{refill_pending_q}});
   assign fill_select     = lowest(fill_candidates);
 
@@ -174,18 +180,37 @@
     end
   end
 
+  // A refill that loads the head leaves the next slot open. That stream is
+  // planned first, from its queue as it stands after this edge, so that its
+  // fill goes in the row and column update that follows.
+  assign refill_push       = write_taken & |(push_stream & refill_stream_q);
+  assign refill_fill       = refill_pending_q
+                           & refill_valid_q
+                           & refill_to_head
+                           & (~pop_last | refill_push);
+  assign refill_fill_entry = pop_last ? alloc_entry_q : pop_link;
+
+  // With no other candidate, an entry written now into an empty queue whose
+  // stream has an open slot is planned at once, so that its fill can go in
+  // the next cycle.
+  assign push_fill = write_taken & |(push_stream & slot_open & ~queue_nonempty_q);
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       fill_plan_valid_q  <= 1'b0;
       fill_plan_stream_q <= '0;
     end else begin
-      fill_plan_valid_q  <= |fill_candidates;
-      fill_plan_stream_q <= fill_select;
+      fill_plan_valid_q  <= refill_fill | (|fill_candidates) | push_fill;
+      fill_plan_stream_q <= refill_fill       ? refill_stream_q
+                          : |fill_candidates  ? fill_select
+                          :                     push_stream;
     end
   end
 
   always_ff @(posedge clk) begin
-    fill_plan_entry_q <= fill_entry;
+    fill_plan_entry_q <= refill_fill       ? refill_fill_entry
+                       : |fill_candidates  ? fill_entry
+                       :                     alloc_entry_q;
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
@@ -119,6 +120,7 @@
 
   logic                   b_cycle_q;
   logic [NUM_STREAMS-1:0] refill_owner_q;
+  logic [NUM_STREAMS-1:0] refill_data_q;
   logic                   subject_write_q;
   logic [NUM_STREAMS-1:0] subject_q;
   logic [31:0]            subject_time_q;
@@ -136,7 +138,7 @@
   assign needs_update = head_valid_q & in_window_q & ~current_q;
 
   // Streams whose slot takes the store data this cycle
-  assign data_owner = fill_stream | refill_owner_q;
+  assign data_owner = fill_stream | refill_data_q;
 
   // --------------------------------------------------------------------------
   // Fill and refill sum
@@ -367,7 +369,11 @@
   assign pick_valid        = pick_enable & (|eligible);
   assign pick_stream       = winner & {NUM_STREAMS{pick_enable}};
 
-  assign slot_open = ~next_valid_q & {NUM_STREAMS{enable_q}};
+  // A next slot that an arriving fill loads is not open. The refill of a
+  // stream picked with an empty next slot loads its head. Fills wait while
+  // the engine is disabled.
+  assign slot_open      = ~next_valid_q & ~(fill_stream & head_valid_q) & {NUM_STREAMS{enable_q}};
+  assign refill_to_head = enable_q & |(refill_owner_q & ~head_valid_q);
 
   // Winner mux
   logic [47:0] winner_address;
@@ -411,16 +417,19 @@
     end
   end
 
-  // The winner owns the refill data in the B cycle. Its own register keeps
-  // b_cycle_q out of the base select ahead of the refill sum.
+  // The winner owns the store data in the B cycle if its queue held a
+  // descriptor, and a fill's stream otherwise. A register of its own keeps
+  // b_cycle_q and refill_valid out of the base select ahead of the refill sum.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       b_cycle_q       <= 1'b0;
       refill_owner_q  <= '0;
+      refill_data_q   <= '0;
       subject_write_q <= 1'b0;
     end else begin
       b_cycle_q      <= pick_valid;
       refill_owner_q <= pick_stream;
+      refill_data_q  <= pick_stream & queue_nonempty;
       if (pick_valid) begin
         subject_write_q <= winner_has_next;
       end else begin
@@ -448,7 +457,7 @@
   // A stream with a head waits until it is current, so that a move never
   // meets a pending update. The last stream moved is skipped for one cycle
   // because its stale bit still shows the old time.
-  assign stale_candidates = stale_q & (~head_valid_q | current_q) & ~stale_last_q & ~data_owner;
+  assign stale_candidates = stale_q & (~head_valid_q | current_q) & ~stale_last_q & ~fill_stream & ~refill_owner_q;
   assign stale_move       = lowest(stale_candidates) & {NUM_STREAMS{~pick_valid}};
 
   logic stream_stale_q;
