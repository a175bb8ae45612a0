--- a/rtl/tre_desc_store.sv
+++ b/rtl/tre_desc_store.sv
@@ -83,18 +83,19 @@
   logic [63:0] read_low;
   logic [63:0] read_high;
 
-  // A pick cycle reads the winner's queue head for its refill, or the planned
-  // fill when that queue is empty. Every other cycle takes an intake write
-  // first, then a planned fill read, except the B cycle, whose queue
+  // A pick cycle reads the winner's queue head for its refill. Every other
+  // cycle, and a pick cycle whose winner's queue is empty, takes an intake
+  // write first, then a planned fill read, except the B cycle, whose queue
   // bookkeeping already uses the link table. A plan for the stream whose fill
   // launched in the last cycle is stale and dropped.
   assign write_wanted = store_write_valid & alloc_ready_q;
-  assign write_taken  = write_wanted & ~pick_valid;
   assign pick_reads   = pick_valid & |(pick_stream & queue_nonempty_q);
+  assign write_taken  = write_wanted & ~pick_reads;
   assign fill_go      = fill_plan_valid_q
                       & ~(|(fill_plan_stream_q & fill_stream_q))
                       & ~refill_pending_q
-                      & (pick_valid ? ~pick_reads : ~write_wanted);
+                      & ~pick_reads
+                      & ~write_wanted;
 
   always_comb begin
     refill_entry = '0;
@@ -103,7 +104,7 @@
     end
   end
 
-  assign plan_address = write_taken ? alloc_entry_q : fill_plan_entry_q;
+  assign plan_address = write_wanted ? alloc_entry_q : fill_plan_entry_q;
   assign ram_address  = pick_reads ? refill_entry : plan_address;
   assign ram_enable   = pick_valid | write_wanted | fill_go;
   assign ram_write    = write_taken;
