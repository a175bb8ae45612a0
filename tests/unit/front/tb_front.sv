// ============================================================================
// tb_front.sv    Unit testbench of the front end
// ============================================================================

`timescale 1ns / 1ps

module tb_front;

  localparam int N = 32;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.37 clk = ~clk;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;

  logic         fetch_valid;
  logic         fetch_ready = 1'b1;
  logic [63:0]  fetch_data;

  logic         enable = 1'b0;
  logic [29:0]  window = 30'h3FFF_FFFF;
  logic [31:0]  start_delay = '0;
  logic [47:0]  line_time = '0;
  logic [9:0]   free_words = 10'd512;
  logic         record_ready = 1'b1;

  logic         store_write_valid;
  logic [6:0]   store_write_stream;
  logic [127:0] store_write_entry;
  logic         store_write_taken;
  logic         pick_valid;
  logic [N-1:0] pick_stream;
  logic [N-1:0] slot_open;
  logic [N-1:0] fill_stream;
  logic [N-1:0] queue_nonempty;
  logic         refill_valid;
  logic [127:0] read_entry;
  logic [8:0]   store_free;
  logic         store_empty;
  logic         intake_idle;
  logic         alloc_valid;
  logic [7:0]   alloc_words;
  logic         release_valid;
  logic [34:0]  release_time;
  logic [13:0]  release_length;
  logic         release_room;
  logic         gap_idle;
  logic         record_valid;
  logic [31:0]  record_block;
  logic [13:0]  record_length;
  logic         desc_accepted;
  logic         desc_rejected;
  logic         frame_released;
  logic         stream_stale;
  logic         front_idle;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  tre_desc_intake #(.NUM_STREAMS(N)) u_intake (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .store_write_valid  (store_write_valid),
    .store_write_stream (store_write_stream),
    .store_write_entry  (store_write_entry),
    .store_write_taken  (store_write_taken),
    .intake_idle        (intake_idle),
    .desc_accepted      (desc_accepted),
    .desc_rejected      (desc_rejected)
  );

  tre_desc_store #(.NUM_STREAMS(N)) u_store (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .store_write_valid  (store_write_valid),
    .store_write_stream (store_write_stream),
    .store_write_entry  (store_write_entry),
    .store_write_taken  (store_write_taken),
    .pick_valid         (pick_valid),
    .pick_stream        (pick_stream),
    .slot_open          (slot_open),
    .fill_stream        (fill_stream),
    .queue_nonempty     (queue_nonempty),
    .refill_valid       (refill_valid),
    .read_entry         (read_entry),
    .store_free         (store_free),
    .store_empty        (store_empty)
  );

  tre_scheduler #(.NUM_STREAMS(N)) u_scheduler (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .enable         (enable),
    .window         (window),
    .start_delay    (start_delay),
    .line_time      (line_time),
    .pick_valid     (pick_valid),
    .pick_stream    (pick_stream),
    .slot_open      (slot_open),
    .fill_stream    (fill_stream),
    .queue_nonempty (queue_nonempty),
    .refill_valid   (refill_valid),
    .read_entry     (read_entry),
    .store_empty    (store_empty),
    .intake_idle    (intake_idle),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .alloc_valid    (alloc_valid),
    .alloc_words    (alloc_words),
    .free_words     (free_words),
    .release_valid  (release_valid),
    .release_time   (release_time),
    .release_length (release_length),
    .release_room   (release_room),
    .gap_idle       (gap_idle),
    .frame_released (frame_released),
    .stream_stale   (stream_stale),
    .front_idle     (front_idle)
  );

  tre_gap_control u_gap_control (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_time   (release_time),
    .release_length (release_length),
    .release_room   (release_room),
    .gap_idle       (gap_idle),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_block   (record_block),
    .record_length  (record_length)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  typedef struct {
    int          stream;
    bit          first;
    logic [55:0] gap;
    bit          resolved;
    logic [63:0] time_value;
    logic [47:0] address;
    int          length;
  } frame_t;

  frame_t      expected [N][$];
  frame_t      released [$];
  logic [63:0] stream_time [N];
  logic [47:0] capture_start;
  int          errors;
  int          cycle;
  int          release_cycles [$];
  int          stale_count;
  int          reject_count;
  bit          check_global_order;
  logic [63:0] last_time;
  int          last_stream;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fetch transfers, matched to the front of their stream's queue
  always @(posedge clk) begin
    if (!core_reset && fetch_valid && fetch_ready) begin
      automatic bit found = 1'b0;
      for (int s = 0; s < N; s++) begin
        if (!found && expected[s].size() > 0 && expected[s][0].address == fetch_data[47:0]) begin
          automatic frame_t frame = expected[s].pop_front();
          found = 1'b1;
          if (frame.length != int'(fetch_data[63:48])) begin
            $error("stream %0d: length %0d, expected %0d", s, fetch_data[63:48], frame.length);
            errors++;
          end
          if (check_global_order && released.size() > 0) begin
            automatic logic [31:0] delta = frame.time_value[47:16] - last_time[47:16];
            if (delta[31] || (delta == 0 && frame.stream < last_stream)) begin
              $error("order: stream %0d at %0h after stream %0d at %0h", frame.stream, frame.time_value[63:16], last_stream, last_time[63:16]);
              errors++;
            end
          end
          if (enable) begin
            automatic logic [47:0] ahead = frame.time_value[63:16] - line_time;
            if (!ahead[47] && ahead >= {18'b0, window}) begin
              $error("stream %0d released %0d byte-times ahead, window %0d", s, ahead, window);
              errors++;
            end
          end
          last_time   = frame.time_value;
          last_stream = frame.stream;
          released.push_back(frame);
        end
      end
      if (!found) begin
        $error("fetch request for address %0h matches no stream's next descriptor", fetch_data[47:0]);
        errors++;
      end
    end
  end

  // Records follow release order and may precede their fetch transfer
  logic [31:0] record_blocks [$];
  int          record_lengths [$];
  int          record_index;

  always @(posedge clk) begin
    if (!core_reset && record_valid && record_ready) begin
      record_blocks.push_back(record_block);
      record_lengths.push_back(int'(record_length));
    end
  end

  always @(negedge clk) begin
    while (record_index < record_blocks.size() && record_index < released.size()) begin
      automatic logic [47:0] t_int = released[record_index].time_value[63:16];
      automatic logic [31:0] block = 32'((t_int + 48'd4) >> 3);
      if (record_blocks[record_index] != block || record_lengths[record_index] != released[record_index].length) begin
        $error("record %0d: block %0h length %0d, expected %0h %0d", record_index, record_blocks[record_index],
               record_lengths[record_index], block, released[record_index].length);
        errors++;
      end
      record_index++;
    end
  end

  always @(posedge clk) begin
    if (!core_reset && frame_released) begin
      release_cycles.push_back(cycle);
    end
    if (!core_reset && stream_stale) begin
      stale_count++;
    end
    if (!core_reset && desc_rejected) begin
      reject_count++;
    end
  end

  // No control signal is unknown once reset has been applied
  always @(posedge clk) begin
    if (!core_reset && $isunknown({desc_ready, fetch_valid, alloc_valid, record_valid, release_valid,
                                   release_room, gap_idle, pick_valid, pick_stream, slot_open,
                                   fill_stream, queue_nonempty, refill_valid, store_write_valid,
                                   store_write_taken, store_free, intake_idle, desc_accepted,
                                   desc_rejected, frame_released, stream_stale, front_idle})) begin
      $error("a control signal is unknown");
      errors++;
    end
  end

  // Stop a run that has already failed
  always @(posedge clk) begin
    if (errors > 20) begin
      $fatal(1, "more than 20 errors");
    end
  end

  // Exactly one winner whenever the scheduler picks
  always @(posedge clk) begin
    if (!core_reset && pick_valid && !$onehot(pick_stream)) begin
      $error("pick without exactly one winner: %b", pick_stream);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic reset_all();
    core_reset   = 1'b1;
    desc_valid   = 1'b0;
    enable       = 1'b0;
    fetch_ready  = 1'b1;
    record_ready = 1'b1;
    free_words   = 10'd512;
    line_time    = '0;
    window       = 30'h3FFF_FFFF;
    start_delay  = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_reset = 1'b0;
    for (int s = 0; s < N; s++) begin
      expected[s].delete();
      stream_time[s] = '0;
    end
    released.delete();
    release_cycles.delete();
    record_blocks.delete();
    record_lengths.delete();
    record_index       = 0;
    stale_count        = 0;
    reject_count       = 0;
    capture_start      = '0;
    check_global_order = 1'b0;
  endtask

  // Times count from the capture start, which the engine sets when ENABLE
  // rises, so descriptors taken while disabled are timed at that point.
  function automatic void resolve_times();
    for (int s = 0; s < N; s++) begin
      for (int k = 0; k < expected[s].size(); k++) begin
        if (!expected[s][k].resolved) begin
          automatic logic [63:0] base = expected[s][k].first ? {capture_start, 16'b0} : stream_time[s];
          expected[s][k].time_value = base + 64'(expected[s][k].gap) * 64'd50;
          expected[s][k].resolved   = 1'b1;
          stream_time[s] = expected[s][k].time_value;
        end
      end
    end
  endfunction

  task automatic set_enable(input logic value);
    @(negedge clk);
    if (value && !enable) begin
      capture_start = line_time + {16'b0, start_delay};
    end
    enable = value;
    if (value) begin
      resolve_times();
    end
    repeat (2) @(negedge clk);
  endtask

  // Offers one descriptor and books it. A rejected one is not booked.
  task automatic send(input int stream, input bit first, input logic [55:0] gap, input int length, input logic [47:0] address);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data  = {gap, first, 7'(stream), 16'(length), address};
    while (!desc_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    if (stream < N && length >= 64 && length <= 9216) begin
      automatic frame_t frame;
      frame.stream   = stream;
      frame.first    = first;
      frame.gap      = gap;
      frame.resolved = 1'b0;
      frame.address  = address;
      frame.length   = length;
      expected[stream].push_back(frame);
      if (enable) begin
        resolve_times();
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int count = 0;
    while (count < limit && !(front_idle && released.size() > 0 && record_blocks.size() == released.size())) begin
      @(negedge clk);
      count++;
    end
  endtask

  task automatic expect_all_released(input string name);
    for (int s = 0; s < N; s++) begin
      if (expected[s].size() != 0) begin
        $error("%s: stream %0d still holds %0d descriptors", name, s, expected[s].size());
        errors++;
      end
    end
  endtask

  function automatic logic [55:0] ns(input int whole, input int fraction);
    return {40'(whole), 16'(fraction)};
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // One stream alone, then two streams in turn: a release every two cycles
  task automatic test_back_to_back();
    int interval_errors = 0;
    reset_all();
    for (int k = 0; k < 60; k++) begin
      send(5, k == 0, ns(1, 44564), 64, 48'h1000 + 48'(k));
    end
    set_enable(1'b1);
    wait_idle(2000);
    expect_all_released("back to back");
    // The first pick meets the fill of its next slot, which costs one cycle
    for (int k = 2; k < release_cycles.size(); k++) begin
      if (release_cycles[k] - release_cycles[k-1] != 2) begin
        interval_errors++;
      end
    end
    if (release_cycles.size() != 60 || interval_errors != 0) begin
      $error("back to back: %0d releases, %0d intervals other than 2", release_cycles.size(), interval_errors);
      errors++;
    end
    $display("back to back, one stream: %0d releases, first at cycle %0d, last at %0d",
             release_cycles.size(), release_cycles[0], release_cycles[release_cycles.size()-1]);

    reset_all();
    check_global_order = 1'b1;
    for (int k = 0; k < 40; k++) begin
      send(5, k == 0, ns(k == 0 ? 10 : 4, 0), 64, 48'h2000 + 48'(k));
      send(9, k == 0, ns(k == 0 ? 12 : 4, 0), 64, 48'h3000 + 48'(k));
    end
    send(20, 1'b1, ns(1000, 0), 64, 48'h4000);
    set_enable(1'b1);
    wait_idle(2000);
    expect_all_released("two streams");
    interval_errors = 0;
    for (int k = 2; k < release_cycles.size(); k++) begin
      if (release_cycles[k] - release_cycles[k-1] != 2) begin
        interval_errors++;
      end
    end
    if (release_cycles.size() != 81 || interval_errors != 0) begin
      $error("two streams: %0d releases, %0d intervals other than 2", release_cycles.size(), interval_errors);
      errors++;
    end
    $display("back to back, two streams and a third eligible: %0d releases, %0d intervals other than 2",
             release_cycles.size(), interval_errors);
  endtask

  // Equal times go in stream order
  task automatic test_equal_times();
    reset_all();
    check_global_order = 1'b1;
    start_delay = 32'd5000;
    for (int k = 0; k < 3; k++) begin
      send(30, k == 0, ns(20, 0), 100, 48'h30_0000 + 48'(k));
      send(7,  k == 0, ns(20, 0), 100, 48'h07_0000 + 48'(k));
      send(2,  k == 0, ns(20, 0), 100, 48'h02_0000 + 48'(k));
    end
    set_enable(1'b1);
    wait_idle(500);
    expect_all_released("equal times");
    for (int k = 0; k < 9; k++) begin
      automatic int want = (k % 3 == 0) ? 2 : (k % 3 == 1) ? 7 : 30;
      if (released.size() != 9 || released[k].stream != want) begin
        $error("equal times: release %0d from stream %0d, expected %0d", k, released[k].stream, want);
        errors++;
      end
    end
    $display("equal times: order %0d %0d %0d %0d %0d %0d", released[0].stream, released[1].stream,
             released[2].stream, released[3].stream, released[4].stream, released[5].stream);
  endtask

  // A time is released once time - line_time < window
  task automatic test_window();
    reset_all();
    window = 30'd1000;
    set_enable(1'b1);
    send(4, 1'b1, ns(40, 0), 64, 48'h4_0000);
    repeat (40) @(negedge clk);
    line_time = 48'd1000;
    repeat (40) @(negedge clk);
    if (released.size() != 0) begin
      $error("window: released with time - line_time = window");
      errors++;
    end
    line_time = 48'd1001;
    repeat (20) @(negedge clk);
    if (released.size() != 1) begin
      $error("window: not released with time - line_time = window - 1");
      errors++;
    end

    // A far time beside a near one: the near one goes first
    send(4, 1'b0, ns(20_000_000, 0), 64, 48'h4_0001);
    send(6, 1'b1, ns(60, 0), 64, 48'h6_0000);
    line_time = 48'd3000;
    repeat (60) @(negedge clk);
    if (released.size() != 2 || released[1].stream != 6) begin
      $error("window: far time released early or near time held");
      errors++;
    end
    line_time = 48'd1_000_002_000 - 48'd1000;
    repeat (40) @(negedge clk);
    if (released.size() != 2) begin
      $error("window: far time released at time - line_time = window");
      errors++;
    end
    line_time = 48'd1_000_002_000 - 48'd999;
    repeat (20) @(negedge clk);
    if (released.size() != 3) begin
      $error("window: far time not released at its window");
      errors++;
    end
    $display("window: %0d releases", released.size());
  endtask

  // A time 2^30 behind the line time moves to the line time
  task automatic test_stale();
    logic [47:0] moved_to;
    reset_all();
    set_enable(1'b1);
    send(6, 1'b1, ns(100, 0), 64, 48'h6_0000);
    repeat (30) @(negedge clk);
    line_time = 48'd5000 + 48'h3FFF_FFFF;
    repeat (60) @(negedge clk);
    if (stale_count != N - 1) begin
      $error("stale: %0d moves one short of 2^30, expected %0d", stale_count, N - 1);
      errors++;
    end
    stale_count = 0;
    moved_to  = 48'd5000 + 48'h4000_0000;
    line_time = moved_to;
    repeat (60) @(negedge clk);
    if (stale_count != 1) begin
      $error("stale: %0d moves at 2^30, expected 1", stale_count);
      errors++;
    end
    stream_time[6] = {moved_to, 16'b0};
    send(6, 1'b0, ns(10, 0), 64, 48'h6_0001);
    repeat (30) @(negedge clk);
    expect_all_released("stale");
    $display("stale: moved stream released with time %0h", released[released.size()-1].time_value[63:16]);
  endtask

  // Rejected descriptors are counted and dropped
  task automatic test_reject();
    reset_all();
    set_enable(1'b1);
    send(1, 1'b1, ns(1, 0), 64, 48'hA000);
    send(N, 1'b1, ns(1, 0), 64, 48'hA001);
    send(1, 1'b0, ns(1, 0), 63, 48'hA002);
    send(1, 1'b0, ns(1, 0), 9217, 48'hA003);
    send(1, 1'b0, ns(1, 0), 9216, 48'hA004);
    wait_idle(200);
    expect_all_released("reject");
    if (reject_count != 3 || released.size() != 2) begin
      $error("reject: %0d rejected, %0d released", reject_count, released.size());
      errors++;
    end
    $display("reject: %0d rejected, %0d released", reject_count, released.size());
  endtask

  // A full store holds desc_ready low; random fetch_ready and buffer credit
  task automatic test_full_store();
    int sent = 0;
    reset_all();
    check_global_order = 1'b1;
    start_delay = 32'd100000;
    fork
      begin
        for (int k = 0; k < 400; k++) begin
          automatic int s = $urandom_range(N - 1);
          send(s, expected[s].size() == 0 && stream_time[s] == 0, ns($urandom_range(200), $urandom_range(65535)),
               $urandom_range(64, 9216), 48'h10_0000 + 48'(k));
          sent++;
        end
      end
      begin
        wait (store_free == 0);
        repeat (50) @(negedge clk);
        if (desc_ready) begin
          $error("full store: desc_ready stays 1");
          errors++;
        end
        $display("full store: %0d descriptors taken before desc_ready fell", sent);
        set_enable(1'b1);
      end
      begin
        while (sent < 400 || !front_idle) begin
          @(negedge clk);
          fetch_ready = 1'($urandom_range(1));
          free_words  = 10'($urandom_range(512));
        end
      end
    join
    fetch_ready = 1'b1;
    wait_idle(100);
    expect_all_released("full store");
    $display("full store: %0d released", released.size());
  endtask

  // Gap control holds 128 releases
  task automatic test_record_room();
    int held;
    reset_all();
    record_ready = 1'b0;
    set_enable(1'b1);
    for (int k = 0; k < 140; k++) begin
      send(k % N, k < N, ns(1, 0), 64, 48'h20_0000 + 48'(k));
    end
    repeat (600) @(negedge clk);
    held = released.size();
    record_ready = 1'b1;
    wait_idle(1000);
    expect_all_released("record room");
    if (held != 128) begin
      $error("record room: %0d releases without a record taken, expected 128", held);
      errors++;
    end
    $display("record room: %0d released before the aligner took a record", held);
  endtask

  // Line time running at one word every two cycles, default window and start
  // delay, eight streams at the minimum gap, and records taken once due
  task automatic test_line_rate();
    bit running = 1'b1;
    reset_all();
    window      = 30'h4000;
    start_delay = 32'h1_0000;
    check_global_order = 1'b1;
    set_enable(1'b1);
    fork
      begin
        while (running) begin
          repeat (2) @(negedge clk);
          line_time = line_time + 48'd64;
        end
      end
      begin
        while (running) begin
          @(negedge clk);
          record_ready = record_valid && (line_time >= {14'b0, record_block, 3'b0});
        end
      end
      begin
        for (int k = 0; k < 320; k++) begin
          automatic int s = k % 8;
          send(s, k < 8, k < 8 ? ns(10 * s, 0) : ns(13, 28836), 64 + (k % 5), 48'h40_0000 + 48'(k));
        end
        wait_idle(20000);
        running = 1'b0;
      end
    join
    expect_all_released("line rate");
    $display("line rate: %0d released, line time %0d at the end", released.size(), line_time);
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    test_back_to_back();
    test_equal_times();
    test_window();
    test_stale();
    test_reject();
    test_full_store();
    test_record_room();
    test_line_rate();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
