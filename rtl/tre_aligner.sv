// ============================================================================
// tre_aligner.sv    Start decision, rotation and line word merge
// ============================================================================

module tre_aligner (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         tx_reset_core,
  input  logic         scan_en,

  // Records from gap control
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [31:0]  record_block,
  input  logic [13:0]  record_length,

  // Frame buffer
  input  logic [9:0]   write_pointer,
  output logic [9:0]   free_pointer,
  output logic         read_valid,
  output logic [8:0]   read_address,
  input  logic [511:0] read_data,

  // Line FIFO
  input  logic         credit,
  output logic         reserve,
  output logic         line_valid,
  output logic [511:0] line_word_data,
  output logic [63:0]  line_word_ctrl,

  // Line time
  output logic [47:0]  line_time,
  input  logic         line_time_load,
  input  logic [47:0]  line_time_value,

  // Events and status
  output logic         frame_started,
  output logic         frame_late,
  output logic         frame_dropped,
  output logic         back_idle
);

  localparam logic [7:0] IDLE_CHARACTER      = 8'h07;
  localparam logic [7:0] START_CHARACTER     = 8'hFB;
  localparam logic [7:0] PREAMBLE_CHARACTER  = 8'h55;
  localparam logic [7:0] SFD_CHARACTER       = 8'hD5;
  localparam logic [7:0] TERMINATE_CHARACTER = 8'hFD;

  // The tx reset flushes the aligner but leaves records, buffer words of
  // frames not yet started and the line time in place.
  logic flush;

  assign flush = tx_reset_core & ~core_reset;

  // ==========================================================================
  // Declarations of the decision stage
  // ==========================================================================

  logic        decide;
  logic        start;
  logic        late;
  logic        move;
  logic        a_read;
  logic        b_read;

  // Line time and the decision's block counter
  logic [47:0] line_time_q;
  logic [34:0] decide_time_q;
  logic [31:0] decide_block;
  logic        load_pending_q;
  logic        load_done_q;
  logic        load_hold;
  logic        load_now;

  // Record queue
  logic [2:0]  record_present;
  logic [31:0] record_block_q  [3];
  logic [13:0] record_length_q [3];
  logic [7:0]  record_words_q  [3];
  logic [10:0] record_span_q   [3];
  logic [2:0]  record_rest_q   [3];
  logic        record_ready_q;

  // Head record state
  logic        plan_late_q;
  logic [2:0]  plan_offset_q;

  // End of the last frame
  logic [11:0] next_offset_q;
  logic        next_passed_q;
  logic [2:0]  next_deficit_q;

  // Frame in progress
  logic        frame_active_q;
  logic [13:0] frame_end_q;
  logic [7:0]  frame_words_q;
  logic [2:0]  frame_rotation_q;

  // Flags of the next decision
  logic        start_ok_q;
  logic        a_read_q;
  logic        has_data_q;
  logic        pair_q;

  // Buffer pointers and reads
  logic [9:0]  frame_pointer_q;
  logic [9:0]  read_pointer_q;
  logic        read_due_q;
  logic        read_valid_q;
  logic        read_hold_q;
  logic [8:0]  read_address_q;
  logic        land_due_q;
  logic        hold_due_q;
  logic [511:0] land_word;
  logic [511:0] hold_word;

  // Pipeline valids
  logic        decided_1;
  logic        decided_2;
  logic        decided_3;
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        line_valid_q;

  // ==========================================================================
  // Line time
  // ==========================================================================

  // The line time counts words launched. A flush takes back the words still
  // in the pipeline, because they are never written to the line FIFO.
  logic [2:0]  words_in_flight;
  logic [47:0] line_time_back;

  assign words_in_flight = {2'd0, valid_1} + {2'd0, valid_2} + {2'd0, valid_3} + {2'd0, line_valid_q};
  assign line_time_back  = line_time_q - {39'd0, words_in_flight, 6'd0};

  // A load waits until every decided word has launched, so that the loaded
  // time belongs to the next word decided. Decisions stop from the load
  // request to the cycle after the load, while the head record's planned
  // block is compared again. The register file holds line_time_value far
  // longer than the three cycles of the wait.
  assign load_now  = (line_time_load | load_pending_q) & ~decided_1 & ~decided_2 & ~decided_3;
  assign load_hold = line_time_load | load_pending_q | load_done_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_pending_q <= 1'b0;
      load_done_q    <= 1'b0;
    end else begin
      load_pending_q <= (line_time_load | load_pending_q) & ~load_now;
      load_done_q    <= load_now;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_time_q   <= '0;
      decide_time_q <= '0;
    end else if (load_now) begin
      line_time_q   <= line_time_value;
      decide_time_q <= line_time_value[34:0];
    end else if (flush) begin
      line_time_q   <= line_time_back;
      decide_time_q <= line_time_back[34:0];
    end else begin
      if (decided_3) begin
        line_time_q <= line_time_q + 48'd64;
      end
      if (decide) begin
        decide_time_q <= decide_time_q + 35'd64;
      end
    end
  end

  assign line_time    = line_time_q;
  assign decide_block = decide_time_q[34:3];

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [2:0]  plan_start;
  logic        at_next;
  logic [2:0]  start_block;
  logic        term_here;
  logic [6:0]  frame_high;

  // A line word whose pair of reads would meet the read of the word decided
  // in the cycle before waits one cycle with its credit held.
  assign decide = credit & ~flush & ~load_hold & ~(pair_q & read_due_q);
  assign start  = decide & start_ok_q;
  assign a_read = decide & a_read_q;
  assign b_read = start & has_data_q;

  assign reserve = decide;

  assign plan_start  = plan_late_q ? 3'd0 : plan_offset_q;
  assign at_next     = ~next_passed_q & (next_offset_q[2:0] >= plan_start);
  assign start_block = at_next ? next_offset_q[2:0] : plan_start;
  assign late        = plan_late_q | (at_next & (next_offset_q[2:0] != plan_start));

  assign term_here  = frame_active_q & (frame_end_q[13:6] == 8'd0);
  assign frame_high = ~frame_active_q ? 7'd0 : (term_here ? {1'b0, frame_end_q[5:0]} : 7'd64);

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic [2:0] present_shifted;
  logic       record_accept;
  logic       land_second;

  assign move            = start | ~record_present[0];
  assign present_shifted = move ? {1'b0, record_present[2:1]} : record_present;
  assign record_accept   = record_valid & record_ready_q;
  assign land_second     = present_shifted[1];

  // Records enter at entry 1 or 2, never straight into the head, so that the
  // head's planned block is always compared one cycle ahead.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_present <= '0;
      record_ready_q <= 1'b0;
    end else begin
      record_present[0] <= present_shifted[0];
      record_present[1] <= present_shifted[1] | (record_accept & ~land_second);
      record_present[2] <= present_shifted[2] | (record_accept & land_second);
      record_ready_q    <= ~(present_shifted[2] | (record_accept & land_second));
    end
  end

  assign record_ready = record_ready_q;

  logic [7:0]  incoming_words;
  logic [13:0] incoming_span_sum;

  assign incoming_words    = 8'((record_length + 14'd63) >> 6);
  assign incoming_span_sum = record_length + 14'd12;

  always_ff @(posedge clk) begin
    if (move) begin
      record_block_q[0]  <= record_block_q[1];
      record_length_q[0] <= record_length_q[1];
      record_words_q[0]  <= record_words_q[1];
      record_span_q[0]   <= record_span_q[1];
      record_rest_q[0]   <= record_rest_q[1];
    end

    if (record_accept & ~land_second) begin
      record_block_q[1]  <= record_block;
      record_length_q[1] <= record_length;
      record_words_q[1]  <= incoming_words;
      record_span_q[1]   <= incoming_span_sum[13:3];
      record_rest_q[1]   <= incoming_span_sum[2:0];
    end else if (move) begin
      record_block_q[1]  <= record_block_q[2];
      record_length_q[1] <= record_length_q[2];
      record_words_q[1]  <= record_words_q[2];
      record_span_q[1]   <= record_span_q[2];
      record_rest_q[1]   <= record_rest_q[2];
    end

    if (record_accept & land_second) begin
      record_block_q[2]  <= record_block;
      record_length_q[2] <= record_length;
      record_words_q[2]  <= incoming_words;
      record_span_q[2]   <= incoming_span_sum[13:3];
      record_rest_q[2]   <= incoming_span_sum[2:0];
    end
  end

  // ==========================================================================
  // Head record state
  // ==========================================================================

  // Every flag of the head record is prepared for the next decision, once
  // for a decision in this cycle and once for none, and the decision picks
  // one at the edge.
  logic        move_decided;
  logic        move_held;
  logic [31:0] head_distance;
  logic [31:0] second_distance;
  logic        head_below_0;
  logic        head_below_8;
  logic        head_below_16;
  logic        second_below_0;
  logic        second_below_8;
  logic        second_below_16;
  logic [9:0]  words_available;
  logic [8:0]  words_two;
  logic        due_decided;
  logic        due_held;
  logic        late_decided;
  logic        late_held;
  logic [2:0]  offset_decided;
  logic [2:0]  offset_held;
  logic        ready_decided;
  logic        ready_held;

  assign move_decided = start_ok_q | ~record_present[0];
  assign move_held    = ~record_present[0];

  assign head_distance   = record_block_q[0] - decide_block;
  assign second_distance = record_block_q[1] - decide_block;
  assign head_below_0    = head_distance[31];
  assign head_below_8    = head_distance[31] | (head_distance[30:3] == 28'd0);
  assign head_below_16   = head_distance[31] | (head_distance[30:4] == 27'd0);
  assign second_below_0  = second_distance[31];
  assign second_below_8  = second_distance[31] | (second_distance[30:3] == 28'd0);
  assign second_below_16 = second_distance[31] | (second_distance[30:4] == 27'd0);

  assign words_available = write_pointer - frame_pointer_q;
  assign words_two       = {1'b0, record_words_q[0]} + {1'b0, record_words_q[1]};

  assign due_decided    = move_decided ? second_below_16 : head_below_16;
  assign due_held       = move_held ? second_below_8 : head_below_8;
  assign late_decided   = move_decided ? second_below_8 : head_below_8;
  assign late_held      = move_held ? second_below_0 : head_below_0;
  assign offset_decided = move_decided ? second_distance[2:0] : head_distance[2:0];
  assign offset_held    = move_held ? second_distance[2:0] : head_distance[2:0];

  assign ready_held    = move_held ? (words_available >= {2'd0, record_words_q[1]})
                                   : (words_available >= {2'd0, record_words_q[0]});
  assign ready_decided = start_ok_q ? (words_available >= {1'b0, words_two}) : ready_held;

  always_ff @(posedge clk) begin
    plan_late_q   <= decide ? late_decided : late_held;
    plan_offset_q <= decide ? offset_decided : offset_held;
  end

  // ==========================================================================
  // End of the last frame and deficit idle count
  // ==========================================================================

  // next_offset is the first block allowed for the next start, counted down
  // from the first block of the next word decided. next_deficit is the
  // deficit count that a start exactly at that block leaves.
  logic [3:0]  deficit_sum;
  logic [11:0] next_from_plan;
  logic [11:0] next_from_end;
  logic [11:0] offset_after;
  logic        passed_after;

  assign deficit_sum    = {1'b0, record_rest_q[0]} + {1'b0, next_deficit_q};
  assign next_from_plan = {1'b0, record_span_q[0]} + {9'd0, plan_start} - 12'd7;
  assign next_from_end  = {1'b0, record_span_q[0]} + {9'd0, next_offset_q[2:0]} + {11'd0, deficit_sum[3]} - 12'd7;

  // Values after a decision in this cycle
  always_comb begin
    offset_after = next_offset_q;
    passed_after = next_passed_q;
    if (start_ok_q) begin
      offset_after = at_next ? next_from_end : next_from_plan;
      passed_after = 1'b0;
    end else if (next_offset_q[11:3] == 9'd0) begin
      passed_after = 1'b1;
    end else begin
      offset_after = next_offset_q - 12'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      next_offset_q  <= '0;
      next_passed_q  <= 1'b1;
      next_deficit_q <= '0;
    end else if (decide) begin
      next_offset_q <= offset_after;
      next_passed_q <= passed_after;
      if (start_ok_q) begin
        next_deficit_q <= at_next ? deficit_sum[2:0] : record_rest_q[0];
      end
    end
  end

  // ==========================================================================
  // Frame in progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      frame_active_q <= 1'b0;
    end else if (start) begin
      frame_active_q <= 1'b1;
    end else if (decide & term_here) begin
      frame_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_end_q      <= record_length_q[0] + {8'd0, start_block, 3'd0} - 14'd56;
      frame_words_q    <= record_words_q[0] - {7'd0, has_data_q};
      frame_rotation_q <= start_block + 3'd1;
    end else if (decide) begin
      frame_end_q      <= frame_end_q - 14'd64;
      frame_words_q    <= frame_words_q - {7'd0, a_read_q};
    end
  end

  // ==========================================================================
  // Flags of the next decision
  // ==========================================================================

  logic       present_decided;
  logic       present_held;
  logic       start_ok_decided;
  logic       start_ok_held;
  logic       a_read_decided;
  logic       has_data_decided;
  logic       has_data_held;
  logic       next_due_decided;
  logic       next_due_held;

  assign present_decided = move_decided ? record_present[1] : record_present[0];
  assign present_held    = move_held ? record_present[1] : record_present[0];

  assign next_due_decided = passed_after | (offset_after[11:3] == 9'd0);
  assign next_due_held    = next_passed_q | (next_offset_q[11:3] == 9'd0);

  assign start_ok_decided = present_decided & ready_decided & due_decided & next_due_decided;
  assign start_ok_held    = present_held & ready_held & due_held & next_due_held;

  // A start leaves data in its line word unless its block is the last one
  assign has_data_decided = ~(~passed_after & (offset_after[2:0] == 3'd7))
                          & (late_decided | (offset_decided != 3'd7));
  assign has_data_held    = ~(~next_passed_q & (next_offset_q[2:0] == 3'd7))
                          & (late_held | (offset_held != 3'd7));

  always_comb begin
    if (start_ok_q) begin
      a_read_decided = (record_words_q[0] != 8'd1) | ~has_data_q;
    end else begin
      a_read_decided = frame_active_q & ~term_here & (frame_words_q != {7'd0, a_read_q});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      start_ok_q <= 1'b0;
      a_read_q   <= 1'b0;
      has_data_q <= 1'b0;
      pair_q     <= 1'b0;
    end else if (decide) begin
      start_ok_q <= start_ok_decided;
      a_read_q   <= a_read_decided;
      has_data_q <= has_data_decided;
      pair_q     <= a_read_decided & start_ok_decided & has_data_decided;
    end else begin
      start_ok_q <= start_ok_held;
      has_data_q <= has_data_held;
      pair_q     <= a_read_q & start_ok_held & has_data_held;
    end
  end

  // ==========================================================================
  // Buffer pointers and reads
  // ==========================================================================

  // A single word is read two cycles after its decision. A pair reads its
  // first word one cycle after the decision, into the hold register, and
  // its second word two cycles after it. Words are read in buffer order and
  // freed once their read is presented.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_pointer_q <= '0;
      read_pointer_q  <= '0;
      read_due_q      <= 1'b0;
      read_valid_q    <= 1'b0;
      read_hold_q     <= 1'b0;
      land_due_q      <= 1'b0;
      hold_due_q      <= 1'b0;
    end else if (flush) begin
      read_pointer_q  <= frame_pointer_q;
      read_due_q      <= 1'b0;
      read_valid_q    <= 1'b0;
      read_hold_q     <= 1'b0;
      land_due_q      <= 1'b0;
      hold_due_q      <= 1'b0;
    end else begin
      if (start) begin
        frame_pointer_q <= frame_pointer_q + {2'd0, record_words_q[0]};
      end
      read_due_q   <= a_read | b_read;
      read_valid_q <= (decide & pair_q) | read_due_q;
      read_hold_q  <= decide & pair_q;
      if ((decide & pair_q) | read_due_q) begin
        read_pointer_q <= read_pointer_q + 10'd1;
      end
      land_due_q <= read_valid_q & ~read_hold_q;
      hold_due_q <= read_valid_q & read_hold_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((decide & pair_q) | read_due_q) begin
      read_address_q <= read_pointer_q[8:0];
    end
  end

  assign free_pointer = read_pointer_q;
  assign read_valid   = read_valid_q;
  assign read_address = read_address_q;

  // Land and hold registers, loaded from the bank select
  logic land_clk;
  logic hold_clk;

  tre_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (land_due_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  tre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_due_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge land_clk) begin
    land_word <= read_data;
  end

  always_ff @(posedge hold_clk) begin
    hold_word <= read_data;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic frame_started_q;
  logic frame_late_q;
  logic frame_dropped_q;
  logic back_idle_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_started_q <= 1'b0;
      frame_late_q    <= 1'b0;
      frame_dropped_q <= 1'b0;
      back_idle_q     <= 1'b1;
    end else begin
      frame_started_q <= start;
      frame_late_q    <= start & late;
      frame_dropped_q <= flush & frame_active_q;
      back_idle_q     <= (record_present == 3'd0) & ~record_valid;
    end
  end

  assign frame_started = frame_started_q;
  assign frame_late    = frame_late_q;
  assign frame_dropped = frame_dropped_q;
  assign back_idle     = back_idle_q;

  // ==========================================================================
  // Decided words up to the launch
  // ==========================================================================

  logic        a_pop_d     [3];
  logic        b_pop_d     [3];
  logic [2:0]  rotation_d  [3];
  logic [2:0]  b_rotation_d [3];
  logic [6:0]  frame_high_d [3];
  logic        term_d      [3];
  logic        start_d     [3];
  logic [2:0]  start_block_d [3];

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      decided_1 <= 1'b0;
      decided_2 <= 1'b0;
      decided_3 <= 1'b0;
    end else begin
      decided_1 <= decide;
      decided_2 <= decided_1;
      decided_3 <= decided_2;
    end
  end

  always_ff @(posedge clk) begin
    a_pop_d[0]       <= a_read_q;
    b_pop_d[0]       <= start_ok_q & has_data_q;
    rotation_d[0]    <= frame_rotation_q;
    b_rotation_d[0]  <= start_block + 3'd1;
    frame_high_d[0]  <= frame_high;
    term_d[0]        <= term_here;
    start_d[0]       <= start_ok_q;
    start_block_d[0] <= start_block;
    for (int k = 1; k < 3; k++) begin
      a_pop_d[k]       <= a_pop_d[k-1];
      b_pop_d[k]       <= b_pop_d[k-1];
      rotation_d[k]    <= rotation_d[k-1];
      b_rotation_d[k]  <= b_rotation_d[k-1];
      frame_high_d[k]  <= frame_high_d[k-1];
      term_d[k]        <= term_d[k-1];
      start_d[k]       <= start_d[k-1];
      start_block_d[k] <= start_block_d[k-1];
    end
  end

  // ==========================================================================
  // Stage 1: hold or land select and rotation by four blocks
  // ==========================================================================

  // The launch registers the selects once per 64-bit slice, so that each
  // copy drives one slice of the rotation.
  logic        a_pop_1;
  logic        b_pop_1;
  logic [7:0]  a_hold_1;
  logic [7:0]  a_half_1;
  logic [7:0]  b_half_1;
  logic [1:0]  a_quarter_1;
  logic [1:0]  b_quarter_1;
  logic [2:0]  rotation_1;
  logic [6:0]  frame_high_1;
  logic        term_1;
  logic        start_1;
  logic [2:0]  start_block_1;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= decided_3;
    end
  end

  always_ff @(posedge clk) begin
    a_pop_1       <= a_pop_d[2];
    b_pop_1       <= b_pop_d[2];
    a_quarter_1   <= rotation_d[2][1:0];
    b_quarter_1   <= b_rotation_d[2][1:0];
    rotation_1    <= rotation_d[2];
    frame_high_1  <= frame_high_d[2];
    term_1        <= term_d[2];
    start_1       <= start_d[2];
    start_block_1 <= start_block_d[2];
    for (int s = 0; s < 8; s++) begin
      a_hold_1[s] <= a_pop_d[2] & b_pop_d[2];
      a_half_1[s] <= rotation_d[2][2];
      b_half_1[s] <= b_rotation_d[2][2];
    end
  end

  logic [511:0] a_word_1;
  logic [511:0] b_word_1;
  logic         a_clk_1;
  logic         b_clk_1;

  tre_clock_gate u_a_gate_1 (
    .clk         (clk),
    .enable      (valid_1 & a_pop_1),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (a_clk_1)
  );

  tre_clock_gate u_b_gate_1 (
    .clk         (clk),
    .enable      (valid_1 & b_pop_1),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (b_clk_1)
  );

  for (genvar s = 0; s < 8; s++) begin : gen_stage_1
    logic [63:0] a_straight;
    logic [63:0] a_crossed;

    assign a_straight = a_hold_1[s] ? hold_word[64*s +: 64] : land_word[64*s +: 64];
    assign a_crossed  = a_hold_1[s] ? hold_word[64*((s+4)%8) +: 64] : land_word[64*((s+4)%8) +: 64];

    always_ff @(posedge a_clk_1) begin
      a_word_1[64*s +: 64] <= a_half_1[s] ? a_crossed : a_straight;
    end

    always_ff @(posedge b_clk_1) begin
      b_word_1[64*s +: 64] <= b_half_1[s] ? land_word[64*((s+4)%8) +: 64] : land_word[64*s +: 64];
    end
  end

  // ==========================================================================
  // Stage 2: rotation by zero to three blocks and block layout
  // ==========================================================================

  logic        a_pop_2;
  logic        b_pop_2;
  logic [1:0]  a_quarter_2 [8];
  logic [1:0]  b_quarter_2 [8];
  logic [6:0]  frame_high_2;
  logic [2:0]  rotation_2;
  logic        term_2;
  logic        start_2;
  logic [2:0]  start_block_2;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    a_pop_2       <= a_pop_1;
    b_pop_2       <= b_pop_1;
    frame_high_2  <= frame_high_1;
    rotation_2    <= rotation_1;
    term_2        <= term_1;
    start_2       <= start_1;
    start_block_2 <= start_block_1;
    for (int s = 0; s < 8; s++) begin
      a_quarter_2[s] <= a_quarter_1;
      b_quarter_2[s] <= b_quarter_1;
    end
  end

  logic [511:0] a_word_2;
  logic [511:0] b_word_2;
  logic         a_clk_2;
  logic         b_clk_2;

  tre_clock_gate u_a_gate_2 (
    .clk         (clk),
    .enable      (valid_2 & a_pop_2),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (a_clk_2)
  );

  tre_clock_gate u_b_gate_2 (
    .clk         (clk),
    .enable      (valid_2 & b_pop_2),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (b_clk_2)
  );

  for (genvar s = 0; s < 8; s++) begin : gen_stage_2
    logic [63:0] a_rotated;
    logic [63:0] b_rotated;

    always_comb begin
      case (a_quarter_2[s])
        2'd0:    a_rotated = a_word_1[64*s +: 64];
        2'd1:    a_rotated = a_word_1[64*((s+7)%8) +: 64];
        2'd2:    a_rotated = a_word_1[64*((s+6)%8) +: 64];
        default: a_rotated = a_word_1[64*((s+5)%8) +: 64];
      endcase
      case (b_quarter_2[s])
        2'd0:    b_rotated = b_word_1[64*s +: 64];
        2'd1:    b_rotated = b_word_1[64*((s+7)%8) +: 64];
        2'd2:    b_rotated = b_word_1[64*((s+6)%8) +: 64];
        default: b_rotated = b_word_1[64*((s+5)%8) +: 64];
      endcase
    end

    always_ff @(posedge a_clk_2) begin
      a_word_2[64*s +: 64] <= a_rotated;
    end

    always_ff @(posedge b_clk_2) begin
      b_word_2[64*s +: 64] <= b_rotated;
    end
  end

  // Block layout, one set of flags per block
  logic        a_pop_3;
  logic        b_pop_3;
  logic [63:0] in_frame_3;
  logic [63:0] term_3;
  logic [7:0]  from_previous_3;
  logic [7:0]  start_here_3;
  logic [7:0]  next_data_3;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    a_pop_3 <= a_pop_2;
    b_pop_3 <= b_pop_2;
    for (int i = 0; i < 64; i++) begin
      in_frame_3[i] <= 7'(i) < frame_high_2;
      term_3[i]     <= term_2 & (7'(i) == frame_high_2);
    end
    for (int s = 0; s < 8; s++) begin
      from_previous_3[s] <= 3'(s) < rotation_2;
      start_here_3[s]    <= start_2 & (start_block_2 == 3'(s));
      next_data_3[s]     <= start_2 & (3'(s) > start_block_2);
    end
  end

  // ==========================================================================
  // Stage 3: merge
  // ==========================================================================

  logic [511:0] previous_word;
  logic         previous_clk;
  logic [511:0] line_data_q;
  logic [63:0]  line_ctrl_q;
  logic         line_clk;
  logic [511:0] merged_data;
  logic [63:0]  merged_ctrl;

  // The last rotated word carries the blocks below the rotation into the
  // next line word.
  tre_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (valid_3 & (a_pop_3 | b_pop_3)),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_word <= b_pop_3 ? b_word_2 : a_word_2;
  end

  for (genvar i = 0; i < 64; i++) begin : gen_merge
    localparam int BLOCK = i / 8;
    localparam int LANE  = i % 8;

    logic       in_frame;
    logic       is_term;
    logic [7:0] control_byte;

    assign in_frame = in_frame_3[i];
    assign is_term  = term_3[i];

    always_comb begin
      if (is_term) begin
        control_byte = TERMINATE_CHARACTER;
      end else if (start_here_3[BLOCK]) begin
        if (LANE == 0) begin
          control_byte = START_CHARACTER;
        end else if (LANE == 7) begin
          control_byte = SFD_CHARACTER;
        end else begin
          control_byte = PREAMBLE_CHARACTER;
        end
      end else begin
        control_byte = IDLE_CHARACTER;
      end

      if (in_frame & from_previous_3[BLOCK]) begin
        merged_data[8*i +: 8] = previous_word[8*i +: 8];
      end else if (in_frame) begin
        merged_data[8*i +: 8] = a_word_2[8*i +: 8];
      end else if (next_data_3[BLOCK]) begin
        merged_data[8*i +: 8] = b_word_2[8*i +: 8];
      end else begin
        merged_data[8*i +: 8] = control_byte;
      end

      merged_ctrl[i] = ~in_frame & ~next_data_3[BLOCK] & ~(start_here_3[BLOCK] & (LANE != 0));
    end
  end

  tre_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (valid_3),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data_q <= merged_data;
    line_ctrl_q <= merged_ctrl;
  end

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= valid_3;
    end
  end

  assign line_valid     = line_valid_q;
  assign line_word_data = line_data_q;
  assign line_word_ctrl = line_ctrl_q;

  // ==========================================================================
  // Read-to-write latency check
  // ==========================================================================

  // Checking registers only. They drive no output, so synthesis removes them.
  logic [15:0] check_cycle_q;
  logic [15:0] check_open_q;
  logic [40:0] check_read_q [4];
  logic [1:0]  check_head_q;
  logic [1:0]  check_tail_q;
  logic [40:0] check_a_q [4];
  logic [40:0] check_b_q [4];
  logic [3:0]  check_a_valid_q;
  logic [3:0]  check_b_valid_q;
  logic [3:0]  check_pair_q;
  logic [40:0] check_previous_q;
  logic        check_previous_valid_q;
  logic [40:0] check_tail_word_q;
  logic        check_tail_valid_q;
  logic [15:0] check_maximum_q;
  logic [15:0] check_tail_maximum_q;
  logic        check_open;
  logic        check_tail_taken;
  logic [1:0]  check_pops;
  logic        check_a_due;
  logic        check_b_due;
  logic [15:0] check_a_latency;
  logic [15:0] check_b_latency;
  logic [15:0] check_a_expected;
  logic [15:0] check_tail_latency;
  logic        check_a_highest;
  logic        check_b_highest;

  // Cycles with credit and without a load hold
  assign check_open = credit & ~load_hold;

  assign check_pops         = {1'b0, decided_3 & a_pop_d[2]} + {1'b0, decided_3 & b_pop_d[2]};
  assign check_a_due        = line_valid_q & check_a_valid_q[3];
  assign check_b_due        = line_valid_q & check_b_valid_q[3];
  assign check_a_latency    = check_cycle_q - check_a_q[3][40:25];
  assign check_b_latency    = check_cycle_q - check_b_q[3][40:25];
  assign check_a_expected   = check_pair_q[3] ? 16'd6 : 16'd5;
  assign check_tail_latency = check_open_q - check_tail_word_q[24:9];
  assign check_a_highest    = (check_a_latency > check_maximum_q) & (~check_b_due | (check_a_latency >= check_b_latency));
  assign check_b_highest    = (check_b_latency > check_maximum_q) & (~check_a_due | (check_b_latency > check_a_latency));

  always_comb begin
    check_tail_taken = 1'b0;
    for (int i = 0; i < 64; i++) begin
      check_tail_taken = check_tail_taken | (in_frame_3[i] & from_previous_3[i/8]);
    end
  end

  // Reads are taken by launches in buffer order
  always_ff @(posedge clk) begin
    check_cycle_q <= check_cycle_q + 16'd1;
    check_open_q  <= check_open_q + {15'd0, check_open};
    if (core_reset | flush) begin
      check_head_q           <= '0;
      check_tail_q           <= '0;
      check_a_valid_q        <= '0;
      check_b_valid_q        <= '0;
      check_previous_valid_q <= 1'b0;
      check_tail_valid_q     <= 1'b0;
    end else begin
      check_tail_q       <= check_tail_q + {1'b0, read_valid_q};
      check_head_q       <= check_head_q + check_pops;
      check_a_valid_q    <= {check_a_valid_q[2:0], decided_3 & a_pop_d[2]};
      check_b_valid_q    <= {check_b_valid_q[2:0], decided_3 & b_pop_d[2]};
      check_tail_valid_q <= valid_3 & check_tail_taken & check_previous_valid_q;
      if (valid_3 & (a_pop_3 | b_pop_3)) begin
        check_previous_valid_q <= 1'b1;
      end
    end
    if (read_valid_q) begin
      check_read_q[check_tail_q] <= {check_cycle_q, check_open_q, read_address_q};
    end
    check_a_q[0]    <= check_read_q[check_head_q];
    check_b_q[0]    <= check_read_q[check_head_q + {1'b0, a_pop_d[2]}];
    check_pair_q[0] <= a_pop_d[2] & b_pop_d[2];
    for (int k = 1; k < 4; k++) begin
      check_a_q[k]    <= check_a_q[k-1];
      check_b_q[k]    <= check_b_q[k-1];
      check_pair_q[k] <= check_pair_q[k-1];
    end
    check_tail_word_q <= check_previous_q;
    if (valid_3 & (a_pop_3 | b_pop_3)) begin
      check_previous_q <= b_pop_3 ? check_b_q[2] : check_a_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_maximum_q      <= '0;
      check_tail_maximum_q <= '0;
    end else begin
      if (check_a_due & check_a_highest) begin
        check_maximum_q <= check_a_latency;
      end else if (check_b_due & check_b_highest) begin
        check_maximum_q <= check_b_latency;
      end
      if (check_tail_valid_q & (check_tail_latency > check_tail_maximum_q)) begin
        check_tail_maximum_q <= check_tail_latency;
      end
    end
  end

  // A word is written with the line word that takes its first byte, exactly
  // 5 cycles after its read, or 6 for the first word of a pair. Its tail
  // follows in the next line word, at most 7 cycles after the read when
  // cycles without credit or under a load hold are left out.
  always_ff @(posedge clk) begin
    if (~core_reset & ~flush & check_a_due) begin
      read_to_write_first : assert (check_a_latency == check_a_expected) begin
        if (check_a_highest) begin
          $info("read-to-write latency reached %0d core cycles", check_a_latency);
        end
      end else begin
        $error("read-to-write latency of %0d core cycles for buffer word %0d, expected %0d",
               check_a_latency, check_a_q[3][8:0], check_a_expected);
      end
    end
    if (~core_reset & ~flush & check_b_due) begin
      read_to_write_second : assert (check_b_latency == 16'd5) begin
        if (check_b_highest) begin
          $info("read-to-write latency reached %0d core cycles", check_b_latency);
        end
      end else begin
        $error("read-to-write latency of %0d core cycles for buffer word %0d, expected 5",
               check_b_latency, check_b_q[3][8:0]);
      end
    end
    if (~core_reset & ~flush & check_tail_valid_q) begin
      read_to_write_tail : assert (check_tail_latency <= 16'd7) begin
        if (check_tail_latency > check_tail_maximum_q) begin
          $info("read-to-write latency of a tail reached %0d core cycles with credit", check_tail_latency);
        end
      end else begin
        $error("read-to-write latency of the tail of buffer word %0d is %0d core cycles with credit, above 7",
               check_tail_word_q[8:0], check_tail_latency);
      end
    end
  end

endmodule
