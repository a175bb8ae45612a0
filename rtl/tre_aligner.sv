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
  output logic         launch,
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
  // Declarations of the launch stage
  // ==========================================================================

  logic        launch_ok;
  logic        start;
  logic        late;
  logic        move;
  logic        a_pop;
  logic        b_pop;
  logic [1:0]  pop_count;

  // Line time
  logic [47:0] line_time_q;
  logic        time_loaded_q;
  logic [31:0] line_block;

  // Record queue
  logic [2:0]  record_present;
  logic [31:0] record_block_q  [3];
  logic [13:0] record_length_q [3];
  logic [7:0]  record_words_q  [3];
  logic [10:0] record_span_q   [3];
  logic [2:0]  record_rest_q   [3];
  logic        record_ready_q;

  // Head record state
  logic        head_ready_q;
  logic        plan_due_q;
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

  // Buffer pointers and prefetch
  logic [9:0]  frame_pointer_q;
  logic [9:0]  pop_pointer_q;
  logic [9:0]  read_pointer_q;
  logic        read_valid_q;
  logic [8:0]  read_address_q;
  logic        land_q;
  logic [2:0]  prefetch_count_q;
  logic [1:0]  prefetch_head_q;
  logic [1:0]  prefetch_tail_q;
  logic [511:0] prefetch_data [4];

  // Pipeline valids
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        line_valid_q;

  // ==========================================================================
  // Line time
  // ==========================================================================

  assign line_block = line_time_q[34:3];

  // The line time counts words launched. A flush takes back the words still
  // in the pipeline, because they are never written to the line FIFO.
  logic [2:0]  words_in_flight;

  assign words_in_flight = {2'd0, valid_1} + {2'd0, valid_2} + {2'd0, valid_3} + {2'd0, line_valid_q};

  // A loaded line time holds launches for one cycle, while the planned block
  // of the head record is compared again against the new time.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_time_q   <= '0;
      time_loaded_q <= 1'b0;
    end else begin
      if (line_time_load) begin
        line_time_q <= line_time_value;
      end else if (flush) begin
        line_time_q <= line_time_q - {39'd0, words_in_flight, 6'd0};
      end else if (launch_ok) begin
        line_time_q <= line_time_q + 48'd64;
      end
      time_loaded_q <= line_time_load;
    end
  end

  assign line_time = line_time_q;

  // ==========================================================================
  // Start decision
  // ==========================================================================

  logic        next_due;
  logic [2:0]  plan_start;
  logic        at_next;
  logic [2:0]  start_block;
  logic        start_has_data;
  logic        can_start;
  logic        need_two;
  logic        need_one;
  logic        prefetch_ok;
  logic        term_here;
  logic [6:0]  frame_high;

  assign next_due   = next_passed_q | (next_offset_q[11:3] == 9'd0);
  assign plan_start = plan_late_q ? 3'd0 : plan_offset_q;
  assign at_next    = ~next_passed_q & (next_offset_q[2:0] >= plan_start);
  assign start_block = at_next ? next_offset_q[2:0] : plan_start;
  assign start_has_data = at_next ? (next_offset_q[2:0] != 3'd7) : (plan_start != 3'd7);
  assign can_start  = record_present[0] & head_ready_q & plan_due_q & next_due;
  assign late       = plan_late_q | (at_next & (next_offset_q[2:0] != plan_start));

  assign a_pop       = frame_active_q & (frame_words_q != 8'd0);
  assign need_two    = a_pop & can_start & start_has_data;
  assign need_one    = a_pop | (can_start & start_has_data);
  assign prefetch_ok = need_two ? (prefetch_count_q >= 3'd2) : (~need_one | (prefetch_count_q != 3'd0));

  // The launch waits rather than go without a word that the line word needs,
  // so that a frame whose words are in the buffer never starts late.
  assign launch_ok = credit & ~flush & ~line_time_load & ~time_loaded_q & prefetch_ok;
  assign start     = launch_ok & can_start;
  assign b_pop     = start & start_has_data;
  assign pop_count = {1'b0, a_pop & launch_ok} + {1'b0, b_pop};
  assign launch    = launch_ok;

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

  // Planned block against the line block of the next word, for both the
  // present head and the record behind it, and for a launch or none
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

  assign head_distance   = record_block_q[0] - line_block;
  assign second_distance = record_block_q[1] - line_block;
  assign head_below_0    = head_distance[31];
  assign head_below_8    = head_distance[31] | (head_distance[30:3] == 28'd0);
  assign head_below_16   = head_distance[31] | (head_distance[30:4] == 27'd0);
  assign second_below_0  = second_distance[31];
  assign second_below_8  = second_distance[31] | (second_distance[30:3] == 28'd0);
  assign second_below_16 = second_distance[31] | (second_distance[30:4] == 27'd0);

  assign words_available = write_pointer - frame_pointer_q;
  assign words_two       = {1'b0, record_words_q[0]} + {1'b0, record_words_q[1]};

  always_ff @(posedge clk) begin
    if (move) begin
      plan_due_q    <= launch_ok ? second_below_16 : second_below_8;
      plan_late_q   <= launch_ok ? second_below_8 : second_below_0;
      plan_offset_q <= second_distance[2:0];
      head_ready_q  <= start ? (words_available >= {1'b0, words_two})
                             : (words_available >= {2'd0, record_words_q[1]});
    end else begin
      plan_due_q    <= launch_ok ? head_below_16 : head_below_8;
      plan_late_q   <= launch_ok ? head_below_8 : head_below_0;
      plan_offset_q <= head_distance[2:0];
      head_ready_q  <= words_available >= {2'd0, record_words_q[0]};
    end
  end

  // ==========================================================================
  // End of the last frame and deficit idle count
  // ==========================================================================

  // next_offset is the first block allowed for the next start, counted from
  // the first block of the next word. next_deficit is the deficit count that
  // a start exactly at that block leaves.
  logic [3:0]  deficit_sum;
  logic [11:0] next_from_plan;
  logic [11:0] next_from_end;

  assign deficit_sum    = {1'b0, record_rest_q[0]} + {1'b0, next_deficit_q};
  assign next_from_plan = {1'b0, record_span_q[0]} + {9'd0, plan_start} - 12'd7;
  assign next_from_end  = {1'b0, record_span_q[0]} + {9'd0, next_offset_q[2:0]} + {11'd0, deficit_sum[3]} - 12'd7;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      next_offset_q  <= '0;
      next_passed_q  <= 1'b1;
      next_deficit_q <= '0;
    end else if (start) begin
      next_offset_q  <= at_next ? next_from_end : next_from_plan;
      next_passed_q  <= 1'b0;
      next_deficit_q <= at_next ? deficit_sum[2:0] : record_rest_q[0];
    end else if (launch_ok) begin
      if (next_offset_q[11:3] == 9'd0) begin
        next_passed_q <= 1'b1;
      end else begin
        next_offset_q <= next_offset_q - 12'd8;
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
    end else if (launch_ok & term_here) begin
      frame_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_end_q      <= record_length_q[0] + {8'd0, start_block, 3'd0} - 14'd56;
      frame_words_q    <= record_words_q[0] - {7'd0, start_has_data};
      frame_rotation_q <= start_block + 3'd1;
    end else if (launch_ok) begin
      frame_end_q      <= frame_end_q - 14'd64;
      frame_words_q    <= frame_words_q - {7'd0, a_pop};
    end
  end

  // ==========================================================================
  // Buffer pointers and prefetch
  // ==========================================================================

  logic issue;
  logic [2:0] prefetch_used;

  assign prefetch_used = prefetch_count_q + {2'd0, read_valid_q} + {2'd0, land_q};
  assign issue         = ~flush & (read_pointer_q != write_pointer) & (prefetch_used < 3'd4);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_pointer_q  <= '0;
      pop_pointer_q    <= '0;
      read_pointer_q   <= '0;
      read_valid_q     <= 1'b0;
      land_q           <= 1'b0;
      prefetch_count_q <= '0;
      prefetch_head_q  <= '0;
      prefetch_tail_q  <= '0;
    end else if (flush) begin
      pop_pointer_q    <= frame_pointer_q;
      read_pointer_q   <= frame_pointer_q;
      read_valid_q     <= 1'b0;
      land_q           <= 1'b0;
      prefetch_count_q <= '0;
      prefetch_head_q  <= '0;
      prefetch_tail_q  <= '0;
    end else begin
      if (start) begin
        frame_pointer_q <= frame_pointer_q + {2'd0, record_words_q[0]};
      end
      pop_pointer_q    <= pop_pointer_q + {8'd0, pop_count};
      read_pointer_q   <= read_pointer_q + {9'd0, issue};
      read_valid_q     <= issue;
      land_q           <= read_valid_q;
      prefetch_count_q <= prefetch_count_q + {2'd0, land_q} - {1'b0, pop_count};
      prefetch_head_q  <= prefetch_head_q + pop_count;
      prefetch_tail_q  <= prefetch_tail_q + {1'b0, land_q};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address_q <= read_pointer_q[8:0];
    end
  end

  assign free_pointer = pop_pointer_q;
  assign read_valid   = read_valid_q;
  assign read_address = read_address_q;

  for (genvar e = 0; e < 4; e++) begin : gen_prefetch
    logic entry_clk;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_q & (prefetch_tail_q == e[1:0])),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= read_data;
    end

    assign prefetch_data[e] = entry_q;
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
  // Stage 1: prefetch select and rotation by four blocks
  // ==========================================================================

  // Selects are registered once per 64-bit slice, so that each copy drives
  // one slice of the rotation.
  logic        a_pop_1;
  logic        b_pop_1;
  logic [3:0]  a_select_1 [8];
  logic [3:0]  b_select_1 [8];
  logic [7:0]  a_half_1;
  logic [7:0]  b_half_1;
  logic [1:0]  a_quarter_1;
  logic [1:0]  b_quarter_1;
  logic [2:0]  rotation_1;
  logic [6:0]  frame_high_1;
  logic        term_1;
  logic        start_1;
  logic [2:0]  start_block_1;
  logic [1:0]  b_entry;
  logic [2:0]  b_rotation;

  assign b_entry    = prefetch_head_q + {1'b0, a_pop};
  assign b_rotation = start_block + 3'd1;

  always_ff @(posedge clk) begin
    if (core_reset | flush) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= launch_ok;
    end
  end

  always_ff @(posedge clk) begin
    a_pop_1       <= a_pop;
    b_pop_1       <= b_pop;
    a_quarter_1   <= frame_rotation_q[1:0];
    b_quarter_1   <= b_rotation[1:0];
    rotation_1    <= frame_rotation_q;
    frame_high_1  <= frame_high;
    term_1        <= term_here;
    start_1       <= start;
    start_block_1 <= start_block;
    for (int s = 0; s < 8; s++) begin
      a_select_1[s] <= 4'd1 << prefetch_head_q;
      b_select_1[s] <= 4'd1 << b_entry;
      a_half_1[s]   <= frame_rotation_q[2];
      b_half_1[s]   <= b_rotation[2];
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
    logic [63:0] b_straight;
    logic [63:0] b_crossed;

    always_comb begin
      a_straight = '0;
      a_crossed  = '0;
      b_straight = '0;
      b_crossed  = '0;
      for (int e = 0; e < 4; e++) begin
        a_straight = a_straight | ({64{a_select_1[s][e]}} & prefetch_data[e][64*s +: 64]);
        a_crossed  = a_crossed  | ({64{a_select_1[s][e]}} & prefetch_data[e][64*((s+4)%8) +: 64]);
        b_straight = b_straight | ({64{b_select_1[s][e]}} & prefetch_data[e][64*s +: 64]);
        b_crossed  = b_crossed  | ({64{b_select_1[s][e]}} & prefetch_data[e][64*((s+4)%8) +: 64]);
      end
    end

    always_ff @(posedge a_clk_1) begin
      a_word_1[64*s +: 64] <= a_half_1[s] ? a_crossed : a_straight;
    end

    always_ff @(posedge b_clk_1) begin
      b_word_1[64*s +: 64] <= b_half_1[s] ? b_crossed : b_straight;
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

endmodule
