--- a/rtl/celestine_tre.sv
+++ b/rtl/celestine_tre.sv
@@ -123,6 +123,7 @@
   logic [6:0]             store_write_stream;
   logic [127:0]           store_write_entry;
   logic                   store_write_taken;
+  logic                   store_write_fresh;
   logic                   intake_idle;
   logic                   desc_accepted;
   logic                   desc_rejected;
@@ -184,6 +185,7 @@
     .store_write_stream (store_write_stream),
     .store_write_entry  (store_write_entry),
     .store_write_taken  (store_write_taken),
+    .store_write_fresh  (store_write_fresh),
     .pick_valid         (pick_valid),
     .pick_stream        (pick_stream),
     .slot_open          (slot_open),
@@ -206,6 +208,10 @@
     .window         (window),
     .start_delay    (start_delay),
     .line_time      (line_time),
+    .write_fresh    (store_write_fresh),
+    .write_stream   (store_write_stream),
+    .write_first    (store_write_entry[62]),
+    .write_gap      (store_write_entry[124:63]),
     .pick_valid     (pick_valid),
     .pick_stream    (pick_stream),
     .slot_open      (slot_open),
--- a/rtl/tre_desc_store.sv
+++ b/rtl/tre_desc_store.sv
@@ -14,6 +14,7 @@
   input  logic [6:0]             store_write_stream,
   input  logic [127:0]           store_write_entry,
   output logic                   store_write_taken,
+  output logic                   store_write_fresh,
 
   // Scheduler reads
   input  logic                   pick_valid,
@@ -63,6 +64,7 @@
   logic                   write_wanted;
   logic                   write_taken;
   logic                   pick_reads;
+  logic                   refill_busy;
   logic                   fill_go;
   logic                   pop_valid;
   logic [NUM_STREAMS-1:0] pop_stream;
@@ -91,9 +93,10 @@
   assign write_wanted = store_write_valid & alloc_ready_q;
   assign pick_reads   = pick_valid & |(pick_stream & queue_nonempty_q);
   assign write_taken  = write_wanted & ~pick_reads;
+  assign refill_busy  = refill_pending_q & refill_valid_q;
   assign fill_go      = fill_plan_valid_q
                       & ~(|(fill_plan_stream_q & fill_stream_q))
-                      & ~refill_pending_q
+                      & ~refill_busy
                       & ~pick_reads
                       & ~write_wanted;
 
@@ -171,7 +174,7 @@
   // fill loads is not open.
   assign fill_candidates = slot_open
                          & queue_nonempty_q
-                         & ~(refill_stream_q & {NUM_STREAMS{refill_pending_q}});
+                         & ~(refill_stream_q & {NUM_STREAMS{refill_busy}});
   assign fill_select     = lowest(fill_candidates);
 
   always_comb begin
@@ -219,9 +222,9 @@
   // --------------------------------------------------------------------------
 
   // Refill pops are booked in the B cycle, fill pops in their own cycle
-  assign pop_valid  = (refill_pending_q & refill_valid_q) | fill_go;
-  assign pop_stream = refill_pending_q ? refill_stream_q : fill_plan_stream_q;
-  assign pop_entry  = refill_pending_q ? refill_entry_q : fill_plan_entry_q;
+  assign pop_valid  = refill_busy | fill_go;
+  assign pop_stream = refill_busy ? refill_stream_q : fill_plan_stream_q;
+  assign pop_entry  = refill_busy ? refill_entry_q : fill_plan_entry_q;
   assign pop_link   = link_q[pop_entry];
 
   always_comb begin
@@ -367,6 +370,7 @@
   end
 
   assign store_write_taken = write_taken;
+  assign store_write_fresh = write_taken & ~(|(push_stream & queue_nonempty_q));
   assign store_free        = free_count_q;
   assign store_empty       = free_count_q[8];
 
--- a/rtl/tre_scheduler.sv
+++ b/rtl/tre_scheduler.sv
@@ -15,6 +15,12 @@
   input  logic [31:0]            start_delay,
   input  logic [47:0]            line_time,
 
+  // Intake writes into the store
+  input  logic                   write_fresh,
+  input  logic [6:0]             write_stream,
+  input  logic                   write_first,
+  input  logic [61:0]            write_gap,
+
   // Descriptor store
   output logic                   pick_valid,
   output logic [NUM_STREAMS-1:0] pick_stream,
@@ -109,6 +115,8 @@
 
   logic [NUM_STREAMS-1:0] head_valid_q;
   logic [NUM_STREAMS-1:0] next_valid_q;
+  logic [NUM_STREAMS-1:0] timed_q;
+  logic [NUM_STREAMS-1:0] next_timed_q;
   logic [NUM_STREAMS-1:0] current_q;
   logic [NUM_STREAMS-1:0] in_window_q;
   logic [NUM_STREAMS-1:0] stale_q;
@@ -122,12 +130,19 @@
   logic [NUM_STREAMS-1:0] refill_owner_q;
   logic [NUM_STREAMS-1:0] refill_data_q;
   logic                   subject_write_q;
+  logic                   fresh_subject_q;
+  logic                   fresh_after_q;
+  logic [NUM_STREAMS-1:0] fresh_reference_q;
+  logic [NUM_STREAMS-1:0] fresh_head_q;
+  logic [NUM_STREAMS-1:0] fresh_next_q;
+  logic [63:0]            fresh_time_q;
   logic [NUM_STREAMS-1:0] subject_q;
   logic [31:0]            subject_time_q;
   logic [NUM_STREAMS-1:0] stale_last_q;
   logic                   release_full_q;
 
   logic [NUM_STREAMS-1:0] eligible;
+  logic [NUM_STREAMS-1:0] competing;
   logic [NUM_STREAMS-1:0] needs_update;
   logic [NUM_STREAMS-1:0] winner;
   logic [NUM_STREAMS-1:0] data_owner;
@@ -135,7 +150,8 @@
   logic                   pick_enable;
 
   assign eligible     = head_valid_q & in_window_q & current_q;
-  assign needs_update = head_valid_q & in_window_q & ~current_q;
+  assign competing    = eligible | (timed_q & in_window_q & current_q);
+  assign needs_update = (head_valid_q | timed_q) & in_window_q & ~current_q;
 
   // Streams whose slot takes the store data this cycle
   assign data_owner = fill_stream | refill_data_q;
@@ -168,6 +184,86 @@
   assign entry_time = entry_base + {2'b0, entry_gap};
 
   // --------------------------------------------------------------------------
+  // Time of a descriptor written behind an empty head
+  // --------------------------------------------------------------------------
+
+  logic [NUM_STREAMS-1:0] write_owner;
+  logic [NUM_STREAMS-1:0] fresh_ready;
+  logic [NUM_STREAMS-1:0] fresh_stream;
+  logic [NUM_STREAMS-1:0] fresh_next;
+  logic [63:0]            fresh_base;
+  logic [63:0]            fresh_time;
+  logic                   time_fresh;
+  logic                   winner_has_next;
+
+  // A descriptor written into an empty queue while its stream's next slot
+  // is empty gets its time at once from the intake's gap. Behind an empty
+  // head, or a head picked now with nothing after it, it makes the head
+  // timed: its row and column are written in the next cycle, and the fill
+  // that follows loads only the descriptor. Behind a head that stays, it
+  // makes the next slot timed, so that a pick moves the time to the head as
+  // from a full next slot. First descriptors wait for their fill, since T0
+  // may still change.
+  for (genvar i = 0; i < NUM_STREAMS; i++) begin : gen_fresh
+    logic next_free;
+
+    assign write_owner[i] = write_stream == 7'(i);
+    assign next_free      = ~next_valid_q[i] & ~next_timed_q[i] & ~fill_stream[i] & ~stale_q[i];
+    assign fresh_ready[i] = write_owner[i]
+                          & next_free
+                          & ~timed_q[i]
+                          & (~head_valid_q[i] | pick_stream[i]);
+    assign fresh_next[i]  = write_owner[i] & next_free & head_valid_q[i] & ~pick_stream[i]
+                          & write_fresh & ~write_first;
+  end
+
+  always_comb begin
+    fresh_base = '0;
+    for (int i = 0; i < NUM_STREAMS; i++) begin
+      fresh_base = fresh_base | (head_time[i] & {64{write_owner[i]}});
+    end
+  end
+
+  assign fresh_time   = fresh_base + {2'b0, write_gap};
+  assign time_fresh   = write_fresh & ~write_first & (|fresh_ready) & ~(pick_valid & winner_has_next);
+  assign fresh_stream = write_owner & {NUM_STREAMS{time_fresh}};
+
+  // Any stream that is eligible now and in the next cycle, with a time before
+  // the new one, shows that the next pick goes first. The lowest eligible
+  // stream is taken, and its time minus the new one is negative when it goes
+  // first. The low half of the first operand is all ones, so no borrow
+  // crosses into the integer bits.
+  logic [NUM_STREAMS-1:0] fresh_reference;
+  logic [31:0]            reference_time;
+  logic [47:0]            fresh_lead;
+
+  assign fresh_reference = lowest(eligible);
+
+  always_comb begin
+    reference_time = '0;
+    for (int i = 0; i < NUM_STREAMS; i++) begin
+      reference_time = reference_time | (head_time[i][47:16] & {32{fresh_reference[i]}});
+    end
+  end
+
+  assign fresh_lead = {reference_time, 16'hFFFF} - fresh_base[47:0] - write_gap[47:0];
+
+  // The slots take the new time one cycle later, from a register
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fresh_head_q <= '0;
+      fresh_next_q <= '0;
+    end else begin
+      fresh_head_q <= fresh_stream;
+      fresh_next_q <= fresh_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fresh_time_q <= fresh_time;
+  end
+
+  // --------------------------------------------------------------------------
   // Per-stream slot registers
   // --------------------------------------------------------------------------
 
@@ -175,6 +271,7 @@
     logic data_here;
     logic refill_here;
     logic head_take_next;
+    logic head_take_timed;
     logic head_take_entry;
     logic next_take_entry;
     logic head_time_load;
@@ -194,12 +291,14 @@
 
     // A picked stream with an empty next slot takes an arriving fill as head
     assign head_take_next  = pick_stream[i] & next_valid_q[i];
+    assign head_take_timed = pick_stream[i] & next_timed_q[i];
     assign head_take_entry = (fill_stream[i] & (~head_valid_q[i] | (pick_stream[i] & ~next_valid_q[i])))
                            | (refill_here & ~head_valid_q[i]);
     assign next_take_entry = (fill_stream[i] & head_valid_q[i] & ~pick_stream[i])
                            | (refill_here & head_valid_q[i]);
 
-    assign head_time_load       = head_take_next | head_take_entry | stale_move[i];
+    assign head_time_load       = head_take_next | head_take_timed | (head_take_entry & ~timed_q[i])
+                                | stale_move[i] | fresh_head_q[i];
     assign head_descriptor_load = head_take_next | head_take_entry;
 
     tre_clock_gate u_head_time_gate (
@@ -220,7 +319,7 @@
 
     tre_clock_gate u_next_gate (
       .clk         (clk),
-      .enable      (next_take_entry),
+      .enable      (next_take_entry | fresh_next_q[i]),
       .reset       (core_reset),
       .test_enable (scan_en),
       .gated_clk   (next_clk)
@@ -234,6 +333,8 @@
         head_time_q <= entry_time;
       end else if (stale_move[i]) begin
         head_time_q <= {line_time_q, 16'b0};
+      end else if (fresh_head_q[i] || fresh_next_q[i]) begin
+        head_time_q <= fresh_time_q;
       end else begin
         head_time_q <= next_time_q;
       end
@@ -250,7 +351,7 @@
     end
 
     always_ff @(posedge next_clk) begin
-      next_time_q    <= entry_time;
+      next_time_q    <= data_here ? entry_time : fresh_time_q;
       next_address_q <= entry_address;
       next_length_q  <= entry_length;
     end
@@ -265,7 +366,19 @@
       if (core_reset) begin
         head_valid_q[i] <= 1'b0;
         next_valid_q[i] <= 1'b0;
+        timed_q[i]      <= 1'b0;
+        next_timed_q[i] <= 1'b0;
       end else begin
+        if (fresh_stream[i] || (head_take_timed && !head_take_entry)) begin
+          timed_q[i] <= 1'b1;
+        end else if (head_take_entry) begin
+          timed_q[i] <= 1'b0;
+        end
+        if (fresh_next[i]) begin
+          next_timed_q[i] <= 1'b1;
+        end else if (next_take_entry || pick_stream[i]) begin
+          next_timed_q[i] <= 1'b0;
+        end
         if (head_take_next || head_take_entry) begin
           head_valid_q[i] <= 1'b1;
         end else if (pick_stream[i]) begin
@@ -283,9 +396,9 @@
     always_ff @(posedge clk) begin
       if (core_reset) begin
         current_q[i] <= 1'b0;
-      end else if (!in_window_q[i] || head_take_entry || stale_move[i]) begin
+      end else if (!in_window_q[i] || (head_take_entry && !timed_q[i] && !head_take_timed) || stale_move[i]) begin
         current_q[i] <= 1'b0;
-      end else if (pick_stream[i] && !next_valid_q[i]) begin
+      end else if (pick_stream[i] && !next_valid_q[i] && !next_timed_q[i]) begin
         current_q[i] <= 1'b0;
       end else if (subject_write_q && subject_q[i]) begin
         current_q[i] <= 1'b1;
@@ -350,9 +463,9 @@
       if (j == i) begin : gen_self
         assign beats[j] = 1'b1;
       end else if (i < j) begin : gen_upper
-        assign beats[j] = order_q[pair_index(i, j)] | ~eligible[j];
+        assign beats[j] = order_q[pair_index(i, j)] | ~competing[j];
       end else begin : gen_lower
-        assign beats[j] = ~order_q[pair_index(j, i)] | ~eligible[j];
+        assign beats[j] = ~order_q[pair_index(j, i)] | ~competing[j];
       end
     end
 
@@ -360,14 +473,22 @@
   end
 
   // Hold picks while any stream in the window waits for its row and column,
-  // or while an empty head waits for a descriptor already in the store, so
-  // that a late update or fill never lets a later time go first.
-  logic head_fill_pending;
-
-  assign head_fill_pending = |(~head_valid_q & (queue_nonempty | fill_stream));
-  assign pick_enable       = enable_q & ~b_cycle_q & ~release_full_q & ~(|needs_update) & ~head_fill_pending;
-  assign pick_valid        = pick_enable & (|eligible);
-  assign pick_stream       = winner & {NUM_STREAMS{pick_enable}};
+  // or while an empty head that is not timed waits for a descriptor already
+  // in the store, so that a late update or fill never lets a later time go
+  // first. A timed head competes in the pick, so no stream wins while it is
+  // first. In the cycle of its row write it holds the picks unless a stream
+  // eligible in both cycles goes before it. A stream keeps its time while it
+  // stays eligible, and the pick goes to the earliest.
+  logic [NUM_STREAMS-1:0] waiting;
+  logic                   hold_fresh;
+
+  assign waiting     = (~head_valid_q & ~timed_q & (queue_nonempty | fill_stream))
+                     | (needs_update & ~(subject_q & {NUM_STREAMS{fresh_subject_q}}));
+
+  assign hold_fresh  = fresh_subject_q & ~(fresh_after_q & |(fresh_reference_q & eligible));
+  assign pick_enable = enable_q & ~b_cycle_q & ~release_full_q & ~(|waiting) & ~hold_fresh;
+  assign pick_valid  = pick_enable & (|winner);
+  assign pick_stream = winner & {NUM_STREAMS{pick_enable}};
 
   // A next slot that an arriving fill loads is not open. The refill of a
   // stream picked with an empty next slot loads its head. Fills wait while
@@ -380,7 +501,6 @@
   logic [13:0] winner_length;
   logic [34:0] winner_time;
   logic [31:0] winner_next_time;
-  logic        winner_has_next;
 
   always_comb begin
     winner_address   = '0;
@@ -393,9 +513,14 @@
       winner_time      = winner_time      | (head_time[i][50:16] & {35{pick_stream[i]}});
       winner_next_time = winner_next_time | (next_time[i][47:16] & {32{pick_stream[i]}});
     end
+
+    // A next slot timed in the cycle before gets its time at this edge
+    if (|(pick_stream & fresh_next_q)) begin
+      winner_next_time = fresh_time_q[47:16];
+    end
   end
 
-  assign winner_has_next = |(pick_stream & next_valid_q);
+  assign winner_has_next = |(pick_stream & (next_valid_q | next_timed_q));
 
   // --------------------------------------------------------------------------
   // Subject of the row and column write
@@ -422,15 +547,23 @@
   // b_cycle_q and refill_valid out of the base select ahead of the refill sum.
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      b_cycle_q       <= 1'b0;
-      refill_owner_q  <= '0;
-      refill_data_q   <= '0;
-      subject_write_q <= 1'b0;
+      b_cycle_q         <= 1'b0;
+      refill_owner_q    <= '0;
+      refill_data_q     <= '0;
+      subject_write_q   <= 1'b0;
+      fresh_subject_q   <= 1'b0;
+      fresh_after_q     <= 1'b0;
+      fresh_reference_q <= '0;
     end else begin
-      b_cycle_q      <= pick_valid;
-      refill_owner_q <= pick_stream;
-      refill_data_q  <= pick_stream & queue_nonempty;
-      if (pick_valid) begin
+      b_cycle_q         <= pick_valid;
+      refill_owner_q    <= pick_stream;
+      refill_data_q     <= pick_stream & queue_nonempty;
+      fresh_subject_q   <= time_fresh;
+      fresh_after_q     <= fresh_lead[47];
+      fresh_reference_q <= fresh_reference;
+      if (time_fresh) begin
+        subject_write_q <= 1'b1;
+      end else if (pick_valid) begin
         subject_write_q <= winner_has_next;
       end else begin
         subject_write_q <= |update_candidates;
@@ -438,8 +571,12 @@
     end
   end
 
+  // A timed head takes the subject unless the winner's row needs it
   always_ff @(posedge clk) begin
-    if (pick_valid) begin
+    if (time_fresh) begin
+      subject_q      <= fresh_stream;
+      subject_time_q <= fresh_time[47:16];
+    end else if (pick_valid) begin
       subject_q      <= pick_stream;
       subject_time_q <= winner_next_time;
     end else begin
@@ -457,7 +594,8 @@
   // A stream with a head waits until it is current, so that a move never
   // meets a pending update. The last stream moved is skipped for one cycle
   // because its stale bit still shows the old time.
-  assign stale_candidates = stale_q & (~head_valid_q | current_q) & ~stale_last_q & ~fill_stream & ~refill_owner_q;
+  assign stale_candidates = stale_q & (~(head_valid_q | timed_q) | current_q) & ~stale_last_q & ~fill_stream
+                          & ~refill_owner_q;
   assign stale_move       = lowest(stale_candidates) & {NUM_STREAMS{~pick_valid}};
 
   logic stream_stale_q;
