--- a/tb/celestine_tre_tb.sv
+++ b/tb/celestine_tre_tb.sv
@@ -795,9 +795,130 @@
   // bank_stress
   // --------------------------------------------------------------------------
 
+  // Fetch stalls of bank_stress: one alone, then a pair closer together
+  // than the recovery time. A spacing runs from the end of one stall to the
+  // start of the next.
+  localparam int  STALL_CYCLES          = 200;
+  localparam int  STALL_SPACING_CYCLES  = 2500;
+  localparam int  PAIR_SPACING_CYCLES   = 1250;
+  localparam int  PAIR_WATCH_CYCLES     = 1800;
+  localparam int  STALL_FRAMES          = 3700;
+  localparam int  STALL_SETTLE_FRAMES   = 600;
+  localparam int  LEAD_TOLERANCE_WORDS  = 2;
+
+  // Specification, section 4.5: the line reads r words a cycle and the fetch
+  // block refills at 1 - r. The pair's figures are held to the derivation
+  // within PAIR_LEAD_WORDS and PAIR_RECOVERY_CYCLES, which cover the lead's
+  // steps of one frame (two words) at the port and the recovery's cut-off
+  // within LEAD_TOLERANCE_WORDS.
+  localparam real LINE_READ_RATE        = 0.8715;
+  localparam int  PAIR_LEAD_WORDS       = 4;
+  localparam int  PAIR_RECOVERY_CYCLES  = 60;
+
+  // Lead of the frame words, from the ports: words taken at frm_* less the
+  // words of every frame whose start has been seen on the line port. Besides
+  // the frame buffer's unread words it holds the words read and not yet seen
+  // at the port, which at line rate are as many before a stall as after it.
+  function automatic longint port_lead();
+    if (monitor.starts_seen == 0) begin
+      return longint'(fetch.words_sent);
+    end
+    return longint'(fetch.words_sent) - fetch.requested_words[monitor.starts_seen - 1];
+  endfunction
+
+  // One stall, then its spacing, with the lowest lead and the cycles after
+  // the stall until the lead is back within LEAD_TOLERANCE_WORDS of level
+  task automatic stall_and_watch(input real level, input int spacing, output longint lowest,
+                                 output longint recovery, output longint lead_at_end);
+    longint stall_end;
+    longint window_end;
+    longint lead;
+
+    fetch.stall_request = STALL_CYCLES;
+    @(posedge core_clk);
+    while (fetch.stall_request != 0 && $realtime < deadline) begin
+      @(posedge core_clk);
+    end
+    stall_end  = fetch.stall_end_cycle;
+    window_end = stall_end + spacing;
+    lowest     = port_lead();
+    recovery   = -1;
+    while (fetch.cycle < window_end && $realtime < deadline) begin
+      @(posedge core_clk);
+      lead = port_lead();
+      if (lead < lowest) begin
+        lowest = lead;
+      end
+      if (recovery < 0 && fetch.cycle > stall_end
+          && real'(lead) >= level - LEAD_TOLERANCE_WORDS) begin
+        recovery = fetch.cycle - stall_end;
+      end
+    end
+    lead_at_end = port_lead();
+  endtask
+
+  task automatic fetch_stalls(input int first_frame);
+    real    level;
+    real    loss;
+    real    expected_lowest;
+    real    expected_recovery;
+    longint total;
+    longint lowest [3];
+    longint recovery [3];
+    longint lead_at_end [3];
+
+    // Level over the last 256 cycles before the first stall
+    while (monitor.starts_seen < first_frame + STALL_SETTLE_FRAMES && $realtime < deadline) begin
+      @(posedge core_clk);
+    end
+    total = 0;
+    for (int k = 0; k < 256; k++) begin
+      @(posedge core_clk);
+      total += port_lead();
+    end
+    level = real'(total) / 256.0;
+
+    // One stall alone
+    stall_and_watch(level, STALL_SPACING_CYCLES, lowest[0], recovery[0], lead_at_end[0]);
+    $display("bank_stress: lead %.1f words before the stalls, lowest %0d after a stall alone, back within %0d words after %0d cycles (-1: not within %0d)",
+             level, lowest[0], LEAD_TOLERANCE_WORDS, recovery[0], STALL_SPACING_CYCLES);
+    $display("FIGURE stall_lead_min_words %0d", lowest[0]);
+    if (recovery[0] >= 0) begin
+      $display("FIGURE stall_recovery_cycles %0d", recovery[0]);
+    end else begin
+      $display("bank_stress: stall_recovery_cycles below is the length searched, the lead did not recover within it");
+      $display("FIGURE stall_recovery_cycles %0d", STALL_SPACING_CYCLES);
+      fail($sformatf("fetch stall: the lead stayed below %.1f words for the %0d cycles after the stall, lowest %0d",
+                     level - LEAD_TOLERANCE_WORDS, STALL_SPACING_CYCLES, lowest[0]));
+    end
+
+    // A pair of stalls, the second before the lead has recovered from the
+    // first. Their losses add, less the refill between them.
+    stall_and_watch(level, PAIR_SPACING_CYCLES, lowest[1], recovery[1], lead_at_end[1]);
+    stall_and_watch(level, PAIR_WATCH_CYCLES, lowest[2], recovery[2], lead_at_end[2]);
+    loss              = LINE_READ_RATE * STALL_CYCLES;
+    expected_lowest   = level - 2.0 * loss + (1.0 - LINE_READ_RATE) * PAIR_SPACING_CYCLES;
+    expected_recovery = 2.0 * loss / (1.0 - LINE_READ_RATE) - PAIR_SPACING_CYCLES;
+    $display("bank_stress: pair of stalls %0d cycles apart, lead %0d at the second, lowest %0d (expected %.1f), back within %0d words after %0d cycles (expected %.0f)",
+             PAIR_SPACING_CYCLES, lead_at_end[1], lowest[2], expected_lowest, LEAD_TOLERANCE_WORDS,
+             recovery[2], expected_recovery);
+    if (real'(lowest[2]) < expected_lowest - PAIR_LEAD_WORDS
+        || real'(lowest[2]) > expected_lowest + PAIR_LEAD_WORDS) begin
+      fail($sformatf("fetch stall pair: lowest lead %0d words, the derivation gives %.1f within %0d",
+                     lowest[2], expected_lowest, PAIR_LEAD_WORDS));
+    end
+    if (recovery[2] < 0 || real'(recovery[2]) < expected_recovery - PAIR_RECOVERY_CYCLES
+        || real'(recovery[2]) > expected_recovery + PAIR_RECOVERY_CYCLES) begin
+      fail($sformatf("fetch stall pair: the lead came back after %0d cycles (-1: not within %0d), the derivation gives %.0f within %0d",
+                     recovery[2], PAIR_WATCH_CYCLES, expected_recovery, PAIR_RECOVERY_CYCLES));
+    end
+  endtask
+
   task automatic test_bank_stress();
     int     first_log;
     int     count;
+    int     mixed;
+    logic [31:0] late_count;
     longint offset;
     int     length;
     real    gbps;
@@ -814,12 +935,27 @@
       offset += length + 20;
       count++;
     end
+
+    // 65-byte frames on, gap-free, with two fetch stalls
+    mixed = count;
+    for (int k = 0; k < STALL_FRAMES; k++) begin
+      void'(offer_frame(0, offset, 65, 1'b0));
+      offset += 85;
+      count++;
+    end
+    fetch_stalls(first_log + mixed);
+
     wait_frames(first_log + count, "bank stress");
     core_wait(100);
     monitor.close_epoch();
-    gbps = line_gbps(first_log, first_log + count - 1);
+    gbps = line_gbps(first_log, first_log + mixed - 1);
     $display("bank_stress: %0d frames of 65, 70 and 74 bytes, %.1f Gb/s, %0d late",
-             count, gbps, late_between(first_log, first_log + count));
+             mixed, gbps, late_between(first_log, first_log + mixed));
+    $display("bank_stress: %0d frames of 65 bytes across the fetch stalls, %.1f Gb/s, %0d late",
+             count - mixed, line_gbps(first_log + mixed, first_log + count - 1),
+             late_between(first_log + mixed, first_log + count));
+    reg_read(FRAMES_LATE, late_count);
+    $display("bank_stress: FRAMES_LATE %0d", late_count);
     if (late_between(first_log, first_log + count) != 0) begin
       fail("bank stress: frames started after their planned blocks");
     end
--- a/tb/tre_fetch_model.sv
+++ b/tb/tre_fetch_model.sv
@@ -39,6 +39,16 @@
   int          taken;
   int          words_sent;
   int          max_owed;
+
+  // Stall window: frm_valid low for exactly stall_request cycles from the
+  // first cycle in which valid may fall. Words stay owed meanwhile.
+  int          stall_request;
+  int          stall_left;
+  longint      stall_begin_cycle;
+  longint      stall_end_cycle;
+
+  // Words of all requests taken so far, after each request
+  longint      requested_words [$];
   logic        last_fetch_valid;
   logic [63:0] last_fetch_data;
   logic        in_reset;
@@ -57,6 +67,8 @@
     taken         = 0;
     words_sent    = 0;
     max_owed      = 0;
+    stall_request = 0;
+    stall_left    = 0;
   end
 
   function automatic logic [511:0] word_of(input logic [47:0] address, input int length,
@@ -121,6 +133,8 @@
         owed_due.push_back(due);
         fetched.push_back(fetch_data);
         fetch_cycles.push_back(cycle);
+        requested_words.push_back(((requested_words.size() > 0) ? requested_words[$] : 0)
+                                  + (int'(fetch_data[63:48]) + 63) / 64);
         taken++;
         check_request(fetch_data);
       end
@@ -139,8 +153,17 @@
         end
         frm_valid <= 1'b0;
       end
+      if ((!frm_valid || frm_ready) && stall_request > 0) begin
+        stall_left        = stall_request;
+        stall_request     = 0;
+        stall_begin_cycle = cycle;
+        stall_end_cycle   = cycle + stall_left;
+      end
       if (!frm_valid || frm_ready) begin
-        if (owed_address.size() > 0 && owed_due[0] <= cycle
+        if (stall_left > 0) begin
+          stall_left--;
+          frm_valid <= 1'b0;
+        end else if (owed_address.size() > 0 && owed_due[0] <= cycle
             && $urandom_range(99) >= stall_percent) begin
           frm_valid <= 1'b1;
           frm_data  <= word_of(owed_address[0], owed_length[0], word_index);
--- a/tb/tre_line_monitor.sv
+++ b/tb/tre_line_monitor.sv
@@ -132,7 +132,7 @@
     word_rule_margin  = 1 << 30;
     held_latest       = 0;
     held_earliest     = 1 << 30;
-    check_word_upper  = 1'b0;
+    check_word_upper  = 1'b1;
     model_known       = 1'b0;
     model_words       = 0;
     model_write_known = 1'b0;
