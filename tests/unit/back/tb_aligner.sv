// ============================================================================
// tb_aligner.sv    Aligner and frame buffer unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_aligner;

  localparam int MAX_FRAMES = 700;
  localparam int MAX_WORDS  = 40000;

  // ==========================================================================
  // Clock, reset and test selection
  // ==========================================================================

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic tx_reset_core = 1'b0;
  string test_name;
  int seed = 1;
  longint cycle = 0;

  always #370 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic         frm_valid = 1'b0;
  logic         frm_ready;
  logic [511:0] frm_data = '0;
  logic         alloc_valid = 1'b0;
  logic [7:0]   alloc_words = '0;
  logic [9:0]   free_words;
  logic [9:0]   write_pointer;
  logic [9:0]   free_pointer;
  logic         read_valid;
  logic [8:0]   read_address;
  logic [511:0] read_data;
  logic         record_valid;
  logic         record_ready;
  logic [31:0]  record_block;
  logic [13:0]  record_length;
  logic         credit;
  logic         launch;
  logic         line_valid;
  logic [511:0] line_word_data;
  logic [63:0]  line_word_ctrl;
  logic [47:0]  line_time;
  logic         frame_started;
  logic         frame_late;
  logic         frame_dropped;
  logic         back_idle;

  tre_frame_buffer u_frame_buffer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (1'b0),
    .frm_valid     (frm_valid),
    .frm_ready     (frm_ready),
    .frm_data      (frm_data),
    .alloc_valid   (alloc_valid),
    .alloc_words   (alloc_words),
    .free_words    (free_words),
    .write_pointer (write_pointer),
    .free_pointer  (free_pointer),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  tre_aligner u_aligner (
    .clk             (clk),
    .core_reset      (core_reset),
    .tx_reset_core   (tx_reset_core),
    .scan_en         (1'b0),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_block    (record_block),
    .record_length   (record_length),
    .write_pointer   (write_pointer),
    .free_pointer    (free_pointer),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data       (read_data),
    .credit          (credit),
    .launch          (launch),
    .line_valid      (line_valid),
    .line_word_data  (line_word_data),
    .line_word_ctrl  (line_word_ctrl),
    .line_time       (line_time),
    .line_time_load  (1'b0),
    .line_time_value (48'd0),
    .frame_started   (frame_started),
    .frame_late      (frame_late),
    .frame_dropped   (frame_dropped),
    .back_idle       (back_idle)
  );

  // ==========================================================================
  // Frame list
  // ==========================================================================

  int     frame_count;
  longint frame_block [MAX_FRAMES];
  int     frame_length [MAX_FRAMES];
  longint frame_hold_until [MAX_FRAMES];
  bit     frame_may_slip [MAX_FRAMES];

  function automatic logic [7:0] frame_byte(int frame, int index);
    if (index == 0) begin
      return 8'(frame);
    end else if (index == 1) begin
      return 8'(frame >> 8);
    end
    return 8'((frame * 37) + (index * 11) + (index >> 8) + 1);
  endfunction

  function automatic int words_of(int length);
    return (length + 63) / 64;
  endfunction

  // Planned block of a recorded time, as gap control rounds it
  function automatic longint plan_of(longint time_bytes);
    return (time_bytes + 4) / 8;
  endfunction

  // ==========================================================================
  // Allocation, records and frame words
  // ==========================================================================

  int allocated = 0;
  int sent_frame = 0;
  int sent_word = 0;
  int record_head = 0;
  bit traffic_on = 1'b0;

  assign record_valid  = record_head < allocated;
  assign record_block  = 32'(frame_block[record_head]);
  assign record_length = 14'(frame_length[record_head]);

  always_ff @(posedge clk) begin
    if (record_valid & record_ready) begin
      record_head <= record_head + 1;
    end
  end

  // Allocation as the scheduler does it, one frame at a time
  always_ff @(posedge clk) begin
    alloc_valid <= 1'b0;
    if (traffic_on & !core_reset & !alloc_valid & (allocated < frame_count)
        & (int'(free_words) >= words_of(frame_length[allocated]))) begin
      alloc_valid <= 1'b1;
      alloc_words <= 8'(words_of(frame_length[allocated]));
      allocated   <= allocated + 1;
    end
  end

  // Frame words in order, with an optional hold on one frame
  always @(posedge clk) begin
    if (frm_valid & frm_ready) begin
      if (sent_word + 1 == words_of(frame_length[sent_frame])) begin
        sent_frame = sent_frame + 1;
        sent_word  = 0;
      end else begin
        sent_word = sent_word + 1;
      end
    end
    if ((sent_frame < allocated) & (cycle >= frame_hold_until[sent_frame])
        & ($urandom_range(99) < 90)) begin
      frm_valid <= 1'b1;
      for (int i = 0; i < 64; i++) begin
        frm_data[8*i +: 8] <= frame_byte(sent_frame, 64 * sent_word + i);
      end
    end else begin
      frm_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Line FIFO model
  // ==========================================================================

  // The drain runs at the tx word rate, 781.25 / 1350 of the core clock,
  // either steadily or in random bursts.
  int  launched = 0;
  int  written = 0;
  int  drained = 0;
  int  drain_phase = 0;
  int  underruns = 0;
  bit  steady_drain = 1'b0;
  bit  count_underruns = 1'b0;
  logic credit_q = 1'b0;

  assign credit = credit_q;

  always @(posedge clk) begin
    bit drain_slot;
    if (core_reset | tx_reset_core) begin
      launched = 0;
      written  = 0;
      drained  = 0;
      credit_q <= 1'b0;
    end else begin
      if (steady_drain) begin
        drain_phase = drain_phase + 78125;
        drain_slot  = drain_phase >= 135000;
        if (drain_slot) begin
          drain_phase = drain_phase - 135000;
        end
      end else begin
        drain_slot = $urandom_range(99) < 55;
      end
      if (drain_slot) begin
        if (written > drained) begin
          drained = drained + 1;
        end else if (count_underruns) begin
          underruns = underruns + 1;
        end
      end
      if (launch) begin
        launched = launched + 1;
      end
      if (line_valid) begin
        written = written + 1;
      end
      credit_q <= (launched - drained) < 64;
    end
  end

  always_ff @(posedge clk) begin
    if (launch & !credit) begin
      $error("launch without credit");
    end
  end

  // ==========================================================================
  // Line capture
  // ==========================================================================

  logic [7:0] line_byte [64 * MAX_WORDS];
  bit         line_flag [64 * MAX_WORDS];
  int         captured = 0;
  int         segment_start = 0;
  int         started_count = 0;
  int         late_count = 0;
  int         dropped_count = 0;
  int         started_before_flush = 0;
  bit         start_seen [8];
  bit         term_seen [64];

  always_ff @(posedge clk) begin
    if (line_valid & (captured < MAX_WORDS)) begin
      for (int i = 0; i < 64; i++) begin
        line_byte[64 * captured + i] <= line_word_data[8*i +: 8];
        line_flag[64 * captured + i] <= line_word_ctrl[i];
      end
      captured <= captured + 1;
    end
    started_count <= started_count + int'(frame_started);
    late_count    <= late_count + int'(frame_late);
    dropped_count <= dropped_count + int'(frame_dropped);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  // Walks the captured line from one byte position, checks every frame from
  // first_frame on against the start rule and the line format, and returns
  // the number of whole frames found. Idle or terminate bytes are the only
  // others allowed. An incomplete frame at the end is allowed when cut is set.
  function automatic int check_line(int from_byte, int to_byte, int first_frame, bit cut,
                                    output int expected_late);
    int position = from_byte;
    int frame = first_frame;
    longint last_end = -1;
    int deficit = 0;
    expected_late = 0;
    while (position < to_byte) begin
      if ((line_flag[position] == 1'b1) && (line_byte[position] == 8'hFB)) begin
        longint earliest;
        int start = position;
        int length;
        if (frame >= frame_count) begin
          $error("start at byte %0d beyond the last frame", start);
          return frame - first_frame;
        end
        length = frame_length[frame];
        if (start + 9 + length > to_byte) begin
          if (!cut) begin
            $error("frame %0d at byte %0d runs past the capture", frame, start);
          end
          return frame - first_frame;
        end
        earliest = 8 * frame_block[frame];
        if (last_end >= 0) begin
          longint spacing = ((last_end + 5 + deficit + 7) / 8) * 8;
          if (spacing > earliest) begin
            earliest = spacing;
          end
        end
        if (start % 8 != 0) begin
          $error("frame %0d starts at byte %0d, off a block", frame, start);
        end
        if (frame_may_slip[frame] ? (start < earliest) : (start != earliest)) begin
          $error("frame %0d starts at byte %0d, rule gives %0d (planned %0d)",
                 frame, start, earliest, 8 * frame_block[frame]);
        end
        if (start > 8 * frame_block[frame]) begin
          expected_late++;
        end
        start_seen[(start / 8) % 8]          = 1'b1;
        term_seen[(start + 8 + length) % 64] = 1'b1;
        for (int i = 1; i < 8; i++) begin
          if ((line_flag[start + i] != 1'b0) || (line_byte[start + i] != ((i == 7) ? 8'hD5 : 8'h55))) begin
            $error("frame %0d preamble byte %0d wrong", frame, i);
          end
        end
        for (int i = 0; i < length; i++) begin
          if ((line_flag[start + 8 + i] != 1'b0) || (line_byte[start + 8 + i] != frame_byte(frame, i))) begin
            $error("frame %0d data byte %0d wrong: %02x", frame, i, line_byte[start + 8 + i]);
            return frame - first_frame;
          end
        end
        if ((line_flag[start + 8 + length] != 1'b1) || (line_byte[start + 8 + length] != 8'hFD)) begin
          $error("frame %0d has no terminate at byte %0d", frame, start + 8 + length);
        end
        if (last_end >= 0) begin
          deficit = deficit + 12 - int'(start - last_end);
          if (deficit < 0) begin
            deficit = 0;
          end
        end
        last_end = start + 8 + length;
        position = start + 9 + length;
        frame++;
      end else begin
        if ((line_flag[position] != 1'b1) || (line_byte[position] != 8'h07)) begin
          $error("byte %0d is %02x/%0d, not idle", position, line_byte[position], line_flag[position]);
          return frame - first_frame;
        end
        position++;
      end
    end
    return frame - first_frame;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic plan_frames(string name);
    longint recorded = 16000;
    frame_count = 0;
    case (name)
      // Minimum frames at line rate, the interface datasheet's example
      "example": begin
        for (int k = 0; k < 300; k++) begin
          frame_length[k] = 64;
          frame_block[k]  = plan_of(recorded + 84 * k);
        end
        frame_count = 300;
      end
      // Frames planned closer than the minimum gap, so the deficit count and
      // the end of the last frame decide every start
      "deficit": begin
        for (int k = 0; k < 200; k++) begin
          frame_length[k] = 64 + (k % 3);
          frame_block[k]  = plan_of(recorded + 78 * k);
        end
        frame_count = 200;
      end
      // All start blocks and terminate positions, with random gaps
      "rotation": begin
        for (int k = 0; k < 600; k++) begin
          frame_length[k] = ($urandom_range(3) == 0) ? $urandom_range(65, 1600) : $urandom_range(64, 200);
          frame_block[k]  = plan_of(recorded);
          recorded        = recorded + frame_length[k] + $urandom_range(8, 60);
        end
        frame_count = 600;
      end
      // One frame's words arrive after its planned block
      "late": begin
        for (int k = 0; k < 40; k++) begin
          frame_length[k] = 64 + 7 * k;
          frame_block[k]  = plan_of(recorded);
          recorded        = recorded + frame_length[k] + 30;
        end
        frame_count = 40;
      end
      // A tx reset in the middle of a long frame
      "flush": begin
        for (int k = 0; k < 60; k++) begin
          frame_length[k] = (k == 10) ? 9216 : 64 + 13 * k;
          frame_block[k]  = plan_of(recorded);
          recorded        = recorded + frame_length[k] + 40;
        end
        frame_count = 60;
      end
      default: begin
        $error("unknown test %s", name);
      end
    endcase
    for (int k = 0; k < frame_count; k++) begin
      frame_hold_until[k] = 0;
      frame_may_slip[k]   = 1'b0;
    end
  endtask

  initial begin
    int expected_late;
    int found;
    int late_frame;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "example";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_frames(test_name);

    // Late case: hold one frame's words until well after its planned block,
    // which is at line word frame_block / 8 and leaves the line at about
    // 0.58 words per cycle.
    late_frame = 20;
    if (test_name == "late") begin
      frame_hold_until[late_frame] = 2600;
      for (int k = late_frame; k < frame_count; k++) begin
        frame_may_slip[k] = 1'b1;
      end
    end
    steady_drain = (test_name == "example");

    repeat (6) @(posedge clk);
    core_reset <= 1'b0;
    traffic_on <= 1'b1;

    if (test_name == "flush") begin
      for (int k = 10; k < frame_count; k++) begin
        frame_may_slip[k] = 1'b1;
      end
      wait (u_aligner.frame_active_q && (started_count == 11));
      repeat (20) @(posedge clk);
      started_before_flush = started_count;
      segment_start = captured;
      tx_reset_core <= 1'b1;
      repeat (5) @(posedge clk);
      tx_reset_core <= 1'b0;
      @(posedge clk);
      segment_start = captured;
    end

    repeat (400) @(posedge clk);
    count_underruns = 1'b1;

    // Run until every frame has started and the line has idled after it
    fork
      begin
        wait (started_count == frame_count);
        repeat (300) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $error("watchdog: %0d of %0d frames started", started_count, frame_count);
      end
    join_any
    disable fork;
    count_underruns = 1'b0;

    if (test_name == "flush") begin
      int whole;
      whole = check_line(0, 64 * segment_start, 0, 1'b1, expected_late);
      if (whole > started_before_flush) begin
        $error("%0d whole frames before the flush, %0d started", whole, started_before_flush);
      end
      if (dropped_count != 1) begin
        $error("dropped count %0d, expected 1", dropped_count);
      end
      found = check_line(64 * segment_start, 64 * captured, started_before_flush, 1'b0, expected_late);
      if (started_before_flush + found != frame_count) begin
        $error("%0d frames after the flush, expected %0d", found, frame_count - started_before_flush);
      end
      // The dropped frame had started, so every frame counts once
      if (started_count != frame_count) begin
        $error("started count %0d, expected %0d", started_count, frame_count);
      end
    end else begin
      found = check_line(0, 64 * captured, 0, 1'b0, expected_late);
      if (found != frame_count) begin
        $error("%0d frames on the line, expected %0d", found, frame_count);
      end
      if (late_count != expected_late) begin
        $error("late count %0d, line shows %0d", late_count, expected_late);
      end
      if (started_count != frame_count) begin
        $error("started count %0d, expected %0d", started_count, frame_count);
      end
    end

    if (test_name == "late" && late_count == 0) begin
      $error("held frame did not start late");
    end
    if (test_name == "deficit" && expected_late == 0) begin
      $error("deficit case produced no late start");
    end
    if (test_name == "rotation") begin
      for (int i = 0; i < 8; i++) begin
        if (!start_seen[i]) begin
          $error("no start in block %0d of a word", i);
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (!term_seen[i]) begin
          $error("no terminate at byte %0d of a word", i);
        end
      end
    end
    if (steady_drain && underruns != 0) begin
      $error("line FIFO model ran empty %0d times at line rate", underruns);
    end
    if (free_words != 10'd512) begin
      $error("%0d buffer words free at the end, expected 512", free_words);
    end
    if (!back_idle) begin
      $error("back_idle is 0 at the end");
    end

    $display("test %s: %0d words, %0d frames started, %0d late, %0d dropped, %0d underruns",
             test_name, captured, started_count, late_count, dropped_count, underruns);
    $display("PASS");
    $finish;
  end

endmodule
