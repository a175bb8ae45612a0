--- a/tb/celestine_tre_tb.sv	2026-12-25 22:33:26.589358949 +0000
+++ b/tb/celestine_tre_tb.sv	2026-12-25 23:03:25.409559863 +0000
@@ -2596,15 +2596,53 @@
     core_wait(20);
   endtask
 
+  // Request launch phase
+  realtime core_rise_time;
+  realtime cfg_rise_time;
+  longint  control_request_cycle;
+
+  always @(posedge core_clk) begin
+    core_rise_time = $realtime;
+  end
+
+  always @(posedge cfg_clk) begin
+    cfg_rise_time = $realtime;
+  end
+
+  always @(posedge cfg_req) begin
+    control_request_cycle = core_cycle;
+  end
+
+  // Returns at a falling edge of cfg_clk once the next rising edge, which
+  // launches a request made at once, falls in the given quarter of a core
+  // cycle after a core_clk edge. A write launched in the first quarter
+  // applies one core cycle sooner than one launched in the third, because
+  // the port takes the request at the next cfg_clk edge, 6.75 core cycles
+  // on, and six core edges come before it rather than seven. Under another
+  // core period the quarter may never come, so the wait ends after eight
+  // edges.
+  task automatic request_phase_wait(input int quarter);
+    real phase;
+    for (int count = 0; count < 8; count++) begin
+      @(negedge cfg_clk);
+      phase = (2.0 * $realtime - cfg_rise_time - core_rise_time) / core_period;
+      phase = phase - $floor(phase);
+      if (int'($floor(4.0 * phase)) == quarter) begin
+        break;
+      end
+    end
+  endtask
+
   // Frame k is recorded at 84 k byte-times on stream k mod streams, and each
   // stream's first frame is marked first. After a core reset, frames 0 to
   // taken_before - 1 are taken with ENABLE at 0. The source then keeps
   // desc_valid at 1 from delay core cycles after cfg_req or cfg_ack of the
   // ENABLE write rises, with the frames up to count - 1 and, with feed set,
-  // with more until rate_feed is cleared.
+  // with more until rate_feed is cleared. A quarter of 0 to 3 launches
+  // cfg_req of the ENABLE write in that quarter of a core cycle.
   task automatic rate_start(input int streams, input int taken_before, input int start_delay,
                             input bit after_ack, input int delay, input int count,
-                            input bit feed);
+                            input bit feed, input int quarter = -1);
     reg_write(WINDOW, 32'h3FFF_FFFF);
 
     // START_DELAY is 0x0001_0000 after the reset
@@ -2620,6 +2658,9 @@
       void'(offer_frame(k % streams, 84 * k, 64, k < streams));
     end
     wait_until_taken("stream rate, first descriptors");
+    if (quarter >= 0) begin
+      request_phase_wait(quarter);
+    end
 
     fork
       host.write(CONTROL, 32'h1);
@@ -2693,6 +2734,23 @@
     return -1;
   endfunction
 
+  // First request of the case whose descriptor was taken after the first
+  // four takes of the fed sequence, or -1
+  function automatic int rate_first_paced(input int taken_before);
+    int take_index [logic [47:0]];
+
+    foreach (take_addresses[i]) begin
+      take_index[take_addresses[i]] = i;
+    end
+    foreach (fetched[k]) begin
+      if (take_index.exists(fetched[k][47:0])
+          && take_index[fetched[k][47:0]] >= taken_before + INTAKE_HELD) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
   // Take intervals after the first take of the fed sequence, up to
   // feed_end, while the store has room. The intake starts empty and holds
   // four descriptors, so its first four takes may come in consecutive
@@ -2739,14 +2797,16 @@
     end
   endfunction
 
-  // From the first request whose stream's next descriptor is in the store,
-  // fetch requests follow each other by exactly two core cycles, and
-  // descriptor takes do the same once the intake has filled
+  // From the start request on, fetch requests follow each other by exactly
+  // two core cycles, and descriptor takes do the same once the intake has
+  // filled
   task automatic rate_interval_case(input int streams, input int taken_before, input bit after_ack,
                                     input int delay);
     string  name;
     int     first_fetch;
     int     start;
+    int     paced;
+    int     least;
     int     checked;
     int     wrong;
     int     first_wrong;
@@ -2776,8 +2836,18 @@
     rate_feed = 1'b0;
     feed_end  = core_cycle;
 
+    // Judging starts at the earlier of the first request whose stream's next
+    // descriptor is in the store and the first request for a descriptor taken
+    // after the intake filled. From there on an engine that keeps pace with
+    // its intake releases at the source's rate of one every two cycles.
+    start = rate_first_queued(first_fetch);
+    paced = rate_first_paced(taken_before);
+    if (paced >= 0 && (start < 0 || paced < start)) begin
+      start = paced;
+    end
+    least = RATE_REQUESTS - 1 - taken_before - INTAKE_HELD;
+
     // Release intervals
-    start       = rate_first_queued(first_fetch);
     checked     = 0;
     wrong       = 0;
     first_wrong = -1;
@@ -2804,11 +2874,14 @@
              takes_filling, takes_wrong);
 
     if (start < 0) begin
-      fail($sformatf("stream rate, %s: no request whose stream's next descriptor is in the store",
+      fail($sformatf("stream rate, %s: no request whose stream's next descriptor is in the store and none for a descriptor taken after the intake filled",
                      name));
     end else if (checked < RATE_REQUESTS - 1 - start) begin
       fail($sformatf("stream rate, %s: %0d of %0d fetch requests by the deadline", name,
                      fetched_total() - first_fetch, RATE_REQUESTS));
+    end else if (checked < least) begin
+      fail($sformatf("stream rate, %s: %0d request intervals judged from request %0d, expected at least %0d",
+                     name, checked, start, least));
     end
     if (wrong != 0) begin
       fail($sformatf("stream rate, %s: %0d of %0d intervals from request %0d on are not 2 core cycles, first request %0d, %0d cycles after request %0d, longest %0d",
@@ -2885,6 +2958,305 @@
     check_counters(RATE_FRAMES, 0, RATE_FRAMES, RATE_FRAMES, 0, 0, 0);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Start phase cases
+  // --------------------------------------------------------------------------
+
+  // The source starts at every offset from the rise of cfg_req of the
+  // ENABLE write to some 30 cycles after the write applies. Each offset is
+  // run in two cfg_clk phases in which the write applies one core cycle
+  // apart, nine and ten cycles after cfg_req, so that every start of the
+  // source against the first picks is met.
+  localparam int PHASE_OFFSETS       = 41;
+  localparam int PHASE_EARLY         = 0;
+  localparam int PHASE_LATE          = 2;
+  localparam int PHASE_APPLY_EARLY   = 9;
+  localparam int PHASE_APPLY_LATE    = 10;
+  localparam int PHASE_TAKES         = 100;
+  localparam int PHASE_TAKE_SPAN     = 200;
+  localparam int PHASE_FIRST_REQUEST = 20;
+  localparam int PHASE_LAST_REQUEST  = 120;
+  localparam int PHASE_REQUEST_SPAN  = 200;
+  localparam int PHASE_CYCLE_LIMIT   = 1500;
+
+  // A descriptor taken this long before the request ahead of its own has
+  // passed the intake, which holds four at two cycles apart, and has been
+  // in the store for a few cycles by then
+  localparam int PHASE_STORED_CYCLES = 12;
+
+  // Capture settings, START_DELAY of 200 and 280 ns
+  localparam int PHASE_CAPTURE_DELAY_SHORT   = 10_000;
+  localparam int PHASE_CAPTURE_DELAY_LONG    = 14_000;
+  localparam int PHASE_CAPTURE_LATENCY_SHORT = 30;
+  localparam int PHASE_CAPTURE_LATENCY_LONG  = 60;
+
+  typedef struct {
+    int     takes;
+    int     requests;
+    longint take_span;
+    longint request_span;
+    int     slow;
+    int     first_slow;
+    longint slow_interval;
+    longint first_request;
+  } phase_result_t;
+
+  function automatic int phase_quarter(input int phase);
+    return (phase == 0) ? PHASE_EARLY : PHASE_LATE;
+  endfunction
+
+  function automatic string phase_name(input int streams, input int delay, input int phase);
+    return $sformatf("%s, source from %0d core cycles after cfg_req rises, %s cfg_clk phase",
+                     rate_streams(streams), delay, (phase == 0) ? "early" : "late");
+  endfunction
+
+  // One start: each stream's first descriptor taken with ENABLE at 0, then
+  // desc_valid at 1 from delay core cycles after cfg_req of the ENABLE write
+  task automatic phase_case(input int streams, input int delay, input int phase,
+                            output phase_result_t result);
+    int     first_fetch;
+    int     take_index [logic [47:0]];
+    longint started;
+
+    fetch.latency = 8;
+    rate_reset();
+    first_fetch = fetched_total();
+    rate_start(streams, streams, 32'h1_0000, 1'b0, delay, streams + RATE_SPARE, 1'b1,
+               phase_quarter(phase));
+    started = core_cycle;
+    while ((fetched_total() <= first_fetch + PHASE_LAST_REQUEST
+            || take_cycles.size() <= streams + PHASE_TAKES)
+           && core_cycle < started + PHASE_CYCLE_LIMIT && $realtime < deadline) begin
+      @(negedge core_clk);
+    end
+    rate_feed = 1'b0;
+
+    // Take and request spans
+    result.takes    = take_cycles.size() - streams;
+    result.requests = fetched_total() - first_fetch;
+    result.take_span = -1;
+    if (result.takes > PHASE_TAKES) begin
+      result.take_span = take_cycles[streams + PHASE_TAKES] - take_cycles[streams];
+    end
+    result.request_span = -1;
+    if (result.requests > PHASE_LAST_REQUEST) begin
+      result.request_span = fetch_cycles[first_fetch + PHASE_LAST_REQUEST]
+                          - fetch_cycles[first_fetch + PHASE_FIRST_REQUEST];
+    end
+    result.first_request = -1;
+    if (result.requests > 0) begin
+      result.first_request = fetch_cycles[first_fetch] - control_request_cycle;
+    end
+
+    // Requests behind a stored descriptor
+    foreach (take_addresses[i]) begin
+      take_index[take_addresses[i]] = i;
+    end
+    result.slow          = 0;
+    result.first_slow    = -1;
+    result.slow_interval = 0;
+    for (int k = 1; k < result.requests && k <= PHASE_LAST_REQUEST; k++) begin
+      longint taken;
+      longint interval;
+      if (!take_index.exists(fetched[k][47:0])) begin
+        continue;
+      end
+      taken    = take_cycles[take_index[fetched[k][47:0]]];
+      interval = fetch_cycles[first_fetch + k] - fetch_cycles[first_fetch + k - 1];
+      if ((taken < control_request_cycle
+           || taken <= fetch_cycles[first_fetch + k - 1] - PHASE_STORED_CYCLES)
+          && interval > 2) begin
+        if (result.slow == 0) begin
+          result.first_slow    = k;
+          result.slow_interval = interval;
+        end
+        result.slow++;
+      end
+    end
+  endtask
+
+  // Every offset in both phases for one stream count. The intake takes a
+  // descriptor and the engine releases a frame every two core cycles
+  // (Interface Datasheet, section 9). With order set, a request whose
+  // descriptor is in the store must also follow the one ahead of it within
+  // two core cycles.
+  task automatic phase_group(input int streams, input bit order);
+    phase_result_t result;
+    string         name;
+    string         summary;
+    int            starts;
+    int            takes_slow;
+    int            requests_slow;
+    int            stored_slow;
+    longint        longest_take_span;
+    longint        longest_request_span;
+    longint        longest_interval;
+    longint        first_request [2];
+
+    starts               = 0;
+    takes_slow           = 0;
+    requests_slow        = 0;
+    stored_slow          = 0;
+    longest_take_span    = 0;
+    longest_request_span = 0;
+    longest_interval     = 0;
+    first_request        = '{-1, -1};
+    for (int delay = 0; delay < PHASE_OFFSETS; delay++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        name = phase_name(streams, delay, phase);
+        phase_case(streams, delay, phase, result);
+        starts++;
+        if (result.first_request >= 0
+            && (first_request[phase] < 0 || result.first_request < first_request[phase])) begin
+          first_request[phase] = result.first_request;
+        end
+
+        // Takes
+        if (result.take_span > longest_take_span) begin
+          longest_take_span = result.take_span;
+        end
+        if (result.take_span < 0) begin
+          takes_slow++;
+          fail($sformatf("stream rate, %s: %0d of %0d takes of the fed sequence in %0d core cycles",
+                         name, result.takes, PHASE_TAKES + 1, PHASE_CYCLE_LIMIT));
+        end else if (result.take_span > PHASE_TAKE_SPAN) begin
+          takes_slow++;
+          fail($sformatf("stream rate, %s: takes 1 to %0d of the fed sequence end %0d core cycles after take 0, expected at most %0d",
+                         name, PHASE_TAKES, result.take_span, PHASE_TAKE_SPAN));
+        end
+
+        // Requests
+        if (result.request_span > longest_request_span) begin
+          longest_request_span = result.request_span;
+        end
+        if (result.request_span < 0) begin
+          requests_slow++;
+          fail($sformatf("stream rate, %s: %0d of %0d fetch requests in %0d core cycles",
+                         name, result.requests, PHASE_LAST_REQUEST + 1, PHASE_CYCLE_LIMIT));
+        end else if (result.request_span > PHASE_REQUEST_SPAN) begin
+          requests_slow++;
+          fail($sformatf("stream rate, %s: fetch requests %0d to %0d take %0d core cycles, expected at most %0d",
+                         name, PHASE_FIRST_REQUEST, PHASE_LAST_REQUEST, result.request_span,
+                         PHASE_REQUEST_SPAN));
+        end
+
+        // Requests behind a stored descriptor
+        if (order && result.slow_interval > longest_interval) begin
+          longest_interval = result.slow_interval;
+        end
+        if (order && result.slow != 0) begin
+          stored_slow++;
+          fail($sformatf("stream rate, %s: %0d fetch requests come more than 2 core cycles after the one ahead although their descriptors were in the store, first request %0d after %0d cycles",
+                         name, result.slow, result.first_slow, result.slow_interval));
+        end
+      end
+    end
+
+    // ENABLE applies before the first request, so the offsets reach past it
+    for (int phase = 0; phase < 2; phase++) begin
+      if (first_request[phase] < 0 || first_request[phase] >= PHASE_OFFSETS) begin
+        fail($sformatf("stream rate, %s, %s cfg_clk phase: earliest first fetch request %0d core cycles after cfg_req, beyond the offsets swept",
+                       rate_streams(streams), (phase == 0) ? "early" : "late",
+                       first_request[phase]));
+      end
+    end
+
+    summary = $sformatf("%s, source from 0 to %0d core cycles after cfg_req rises in two cfg_clk phases, earliest first request %0d and %0d cycles after cfg_req: %0d starts, %0d with takes 1 to %0d over %0d cycles (longest %0d), %0d with requests %0d to %0d over %0d cycles (longest %0d)",
+                        rate_streams(streams), PHASE_OFFSETS - 1, first_request[0],
+                        first_request[1], starts, takes_slow, PHASE_TAKES, PHASE_TAKE_SPAN,
+                        longest_take_span, requests_slow, PHASE_FIRST_REQUEST,
+                        PHASE_LAST_REQUEST, PHASE_REQUEST_SPAN, longest_request_span);
+    if (order) begin
+      $display("start_order: %s, %0d with a request late behind a stored descriptor (longest %0d cycles)",
+               summary, stored_slow, longest_interval);
+    end else begin
+      $display("record_depth: %s", summary);
+    end
+  endtask
+
+  // A capture fed from the given offset. Late starts are counted here
+  // rather than failed one by one.
+  task automatic phase_capture(input int streams, input int delay, input int phase,
+                               input int start_delay, input int latency, output int late,
+                               output int late_count);
+    string       name;
+    int          first_log;
+    bit          word_late;
+    logic [31:0] counted;
+
+    name = $sformatf("%s, %0d frames, START_DELAY %0d, fetch latency %0d cycles",
+                     phase_name(streams, delay, phase), RATE_FRAMES, start_delay, latency);
+    fetch.latency = latency;
+    word_late = monitor.allow_word_late;
+    monitor.allow_word_late = 1'b1;
+    rate_reset();
+    first_log = monitor.log_address.size();
+    rate_start(streams, streams, start_delay, 1'b0, delay, RATE_FRAMES, 1'b0,
+               phase_quarter(phase));
+    wait_frames(first_log + RATE_FRAMES, {"stream rate, ", name});
+    core_wait(100);
+    monitor.close_epoch();
+    monitor.allow_word_late = word_late;
+    check_all_fetched({"stream rate, ", name});
+
+    late = late_between(first_log, first_log + RATE_FRAMES);
+    reg_read(FRAMES_LATE, counted);
+    late_count = int'(counted);
+    if (late != 0 || late_count != 0) begin
+      fail($sformatf("stream rate, %s: %0d frames started after their planned blocks, FRAMES_LATE %0d",
+                     name, late, late_count));
+    end
+    check_counters(RATE_FRAMES, 0, RATE_FRAMES, RATE_FRAMES, late_count, 0, 0);
+  endtask
+
+  // Each capture starts the source 2 (streams - 1) core cycles after the
+  // cycle in which ENABLE applies, or one cycle later. Started in that step
+  // with the first picks, the intake writes can lock with the pick loop at
+  // three cycles a frame, which a START_DELAY of 200 to 280 ns covers for
+  // only a few hundred frames.
+  task automatic phase_captures();
+    int counts [3] = '{1, 2, 6};
+    int captures;
+    int failed;
+    int most;
+    int most_count;
+
+    captures   = 0;
+    failed     = 0;
+    most       = 0;
+    most_count = 0;
+    foreach (counts[i]) begin
+      if (!rate_streams_fit(counts[i])) begin
+        continue;
+      end
+      for (int step = 0; step < 2; step++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          int delay;
+          int start_delay;
+          int latency;
+          int late;
+          int late_count;
+          delay       = ((phase == 0) ? PHASE_APPLY_EARLY : PHASE_APPLY_LATE)
+                      + 2 * (counts[i] - 1) + step;
+          start_delay = (phase == 0) ? PHASE_CAPTURE_DELAY_SHORT : PHASE_CAPTURE_DELAY_LONG;
+          latency     = (phase == 0) ? PHASE_CAPTURE_LATENCY_LONG : PHASE_CAPTURE_LATENCY_SHORT;
+          phase_capture(counts[i], delay, phase, start_delay, latency, late, late_count);
+          captures++;
+          if (late != 0 || late_count != 0) begin
+            failed++;
+          end
+          if (late > most) begin
+            most       = late;
+            most_count = late_count;
+          end
+        end
+      end
+    end
+    $display("record_depth: %0d captures of %0d frames with the source started at the first picks, START_DELAY %0d with fetch latency %0d cycles or %0d with %0d: %0d with late frames, most %0d late (FRAMES_LATE %0d)",
+             captures, RATE_FRAMES, PHASE_CAPTURE_DELAY_SHORT, PHASE_CAPTURE_LATENCY_LONG,
+             PHASE_CAPTURE_DELAY_LONG, PHASE_CAPTURE_LATENCY_SHORT, failed, most, most_count);
+  endtask
+
   // One release every two core cycles from streams fed at the intake's
   // rate (Interface Datasheet, section 9). The core performs the ENABLE
   // write within about ten core cycles of cfg_req. The source starts as
@@ -2917,6 +3289,30 @@
 
     rate_latency_case(1);
     rate_latency_case(2);
+
+    // Source started against the first picks. The rule for a request behind
+    // a stored descriptor runs as its own test, start_order, because the
+    // bench's run list is full.
+    for (int streams = 1; streams <= 8; streams++) begin
+      phase_group(streams, 1'b0);
+    end
+    phase_captures();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // start_order
+  // --------------------------------------------------------------------------
+
+  // The start sweep of stream_rate, in which every request whose descriptor
+  // is in the store must also follow the one ahead within two core cycles
+  task automatic test_start_order();
+    fetch.ready_mode        = 0;
+    fetch.stall_percent     = 0;
+    source.stall_percent    = 0;
+    push_expected_on_accept = 1'b1;
+    for (int streams = 1; streams <= 8; streams++) begin
+      phase_group(streams, 1'b1);
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -3023,6 +3419,9 @@
 
     case (test_name)
       "one_stream": limit = 60_000.0;
+      "record_depth": limit = 400_000.0;
+      "stream_rate":  limit = 400_000.0;
+      "start_order":  limit = 400_000.0;
       "random":     limit = 60_000.0;
       "tx_reset":   limit = 60_000.0;
       "tx_reset_restart": limit = 60_000.0;
@@ -3060,6 +3459,7 @@
       "cfg_reset":    test_cfg_reset();
       "record_depth": test_record_depth();
       "stream_rate":  stream_rate();
+      "start_order":  test_start_order();
       "random":       test_random();
       default:        fail({"unknown test ", test_name});
     endcase
