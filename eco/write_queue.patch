--- a/rtl/tre_frame_buffer.sv
+++ b/rtl/tre_frame_buffer.sv
@@ -107,7 +107,8 @@
 
   // One slot per bank. The queue holds the two oldest unwritten words, which
   // always fall in different banks, and a slot may write before the older one
-  // when a read holds the other bank.
+  // when a read holds the other bank. A slot is refilled in the cycle in which
+  // it writes, so that a cycle without a read finds both slots full.
   logic [9:0] enqueue_pointer;
   logic [9:0] write_pointer_q;
   logic [9:0] queued_words;
@@ -119,9 +120,11 @@
   logic       oldest_bank;
   logic       oldest_written;
   logic       younger_left;
+  logic       enqueue_bank;
 
   assign queued_words   = enqueue_pointer - write_pointer_q;
-  assign dequeue        = (skid_count != 2'd0) & (queued_words < 10'd2);
+  assign enqueue_bank   = enqueue_pointer[0];
+  assign dequeue        = (skid_count != 2'd0) & (~pending[enqueue_bank] | bank_write[enqueue_bank]);
   assign oldest_bank    = write_pointer_q[0];
   assign oldest_written = bank_write[oldest_bank];
   assign younger_left   = (queued_words == 10'd2) & pending[~oldest_bank] & ~bank_write[~oldest_bank];
@@ -176,6 +179,17 @@
 
   assign write_pointer = write_pointer_q;
 
+  // With the refill in the cycle of the write, a word never waits in the
+  // skid buffer, and the younger word never writes while the oldest waits
+  always_ff @(posedge clk) begin
+    if (~core_reset) begin
+      refill_every_cycle : assert ((skid_count == 2'd0) | dequeue)
+      else $error("a frame word waits in the skid buffer with the write queue full");
+      oldest_first : assert (~(pending[oldest_bank] & ~bank_write[oldest_bank] & bank_write[~oldest_bank]))
+      else $error("buffer word %0d written before the oldest word %0d", write_pointer_q + 10'd1, write_pointer_q);
+    end
+  end
+
   // ==========================================================================
   // Banks
   // ==========================================================================
