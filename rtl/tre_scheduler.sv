// ============================================================================
// tre_scheduler.sv    Stream slots, order matrix, pick and fetch port
// ============================================================================

module tre_scheduler #(
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Registers and line time
  input  logic                   enable,
  input  logic [29:0]            window,
  input  logic [31:0]            start_delay,
  input  logic [47:0]            line_time,

  // Descriptor store
  output logic                   pick_valid,
  output logic [NUM_STREAMS-1:0] pick_stream,
  output logic [NUM_STREAMS-1:0] slot_open,
  input  logic [NUM_STREAMS-1:0] fill_stream,
  input  logic [NUM_STREAMS-1:0] queue_nonempty,
  input  logic                   refill_valid,
  // Bits 127:125 of a store entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           read_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   store_empty,
  input  logic                   intake_idle,

  // Fetch request port
  output logic                   fetch_valid,
  input  logic                   fetch_ready,
  output logic [63:0]            fetch_data,

  // Frame buffer credit
  output logic                   alloc_valid,
  output logic [7:0]             alloc_words,
  input  logic [9:0]             free_words,

  // Gap control
  output logic                   release_valid,
  output logic [34:0]            release_time,
  output logic [13:0]            release_length,
  input  logic                   release_room,
  input  logic                   gap_idle,

  // Status and events
  output logic                   frame_released,
  output logic                   stream_stale,
  output logic                   front_idle
);

  localparam int PAIRS = NUM_STREAMS * (NUM_STREAMS - 1) / 2;

  // Bit of the order matrix for streams row < column
  function automatic int pair_index(input int row, input int column);
    return row * NUM_STREAMS - row * (row + 1) / 2 + column - row - 1;
  endfunction

  // Sign of a 48-bit difference taken modulo 2^48
  function automatic logic behind48(input logic [47:0] value, input logic [47:0] limit);
    return 1'((value - limit) >> 47);
  endfunction

  // Sign of value + ~other + carry, a 32-bit order test modulo 2^32
  function automatic logic behind32(input logic [31:0] value, input logic [31:0] other, input logic carry);
    return 1'((value + ~other + {31'b0, carry}) >> 31);
  endfunction

  function automatic logic [NUM_STREAMS-1:0] lowest(input logic [NUM_STREAMS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Line time, window limits and capture start
  // --------------------------------------------------------------------------

  logic        enable_q;
  logic [47:0] line_time_q;
  logic [47:0] window_limit_q;
  logic [47:0] stale_limit_q;
  logic [47:0] capture_start_q;

  // A time is stale at 2^30 or more behind, so the limit is line_time - 2^30 + 1
  always_ff @(posedge clk) begin
    line_time_q    <= line_time;
    window_limit_q <= line_time + {18'b0, window};
    stale_limit_q  <= line_time - 48'h0000_3FFF_FFFF;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_q        <= 1'b0;
      capture_start_q <= '0;
    end else begin
      enable_q <= enable;
      if (enable && !enable_q) begin
        capture_start_q <= line_time + {16'b0, start_delay};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream slots
  // --------------------------------------------------------------------------

  logic [NUM_STREAMS-1:0] head_valid_q;
  logic [NUM_STREAMS-1:0] next_valid_q;
  logic [NUM_STREAMS-1:0] current_q;
  logic [NUM_STREAMS-1:0] in_window_q;
  logic [NUM_STREAMS-1:0] stale_q;

  logic [63:0] head_time    [NUM_STREAMS];
  logic [47:0] head_address [NUM_STREAMS];
  logic [13:0] head_length  [NUM_STREAMS];
  logic [63:0] next_time    [NUM_STREAMS];

  logic                   b_cycle_q;
  logic [NUM_STREAMS-1:0] refill_owner_q;
  logic                   subject_write_q;
  logic [NUM_STREAMS-1:0] subject_q;
  logic [31:0]            subject_time_q;
  logic [NUM_STREAMS-1:0] stale_last_q;
  logic                   release_full_q;

  logic [NUM_STREAMS-1:0] eligible;
  logic [NUM_STREAMS-1:0] needs_update;
  logic [NUM_STREAMS-1:0] winner;
  logic [NUM_STREAMS-1:0] data_owner;
  logic [NUM_STREAMS-1:0] stale_move;
  logic                   pick_enable;

  assign eligible     = head_valid_q & in_window_q & current_q;
  assign needs_update = head_valid_q & in_window_q & ~current_q;

  // Streams whose slot takes the store data this cycle
  assign data_owner = fill_stream | refill_owner_q;

  // --------------------------------------------------------------------------
  // Fill and refill sum
  // --------------------------------------------------------------------------

  logic [63:0] base_time;
  logic [63:0] entry_base;
  logic [63:0] entry_time;
  logic [47:0] entry_address;
  logic [13:0] entry_length;
  logic        entry_first;
  logic [61:0] entry_gap;

  assign entry_address = read_entry[47:0];
  assign entry_length  = read_entry[61:48];
  assign entry_first   = read_entry[62];
  assign entry_gap     = read_entry[124:63];

  always_comb begin
    base_time = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      base_time = base_time | (head_time[i] & {64{data_owner[i]}});
    end
  end

  assign entry_base = entry_first ? {capture_start_q, 16'b0} : base_time;
  assign entry_time = entry_base + {2'b0, entry_gap};

  // --------------------------------------------------------------------------
  // Per-stream slot registers
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_STREAMS; i++) begin : gen_stream
    logic data_here;
    logic refill_here;
    logic head_take_next;
    logic head_take_entry;
    logic next_take_entry;
    logic head_time_load;
    logic head_descriptor_load;
    logic head_time_clk;
    logic head_descriptor_clk;
    logic next_clk;
    logic [63:0] head_time_q;
    logic [47:0] head_address_q;
    logic [13:0] head_length_q;
    logic [63:0] next_time_q;
    logic [47:0] next_address_q;
    logic [13:0] next_length_q;

    assign data_here   = data_owner[i];
    assign refill_here = refill_owner_q[i] & refill_valid;

    // A picked stream with an empty next slot takes an arriving fill as head
    assign head_take_next  = pick_stream[i] & next_valid_q[i];
    assign head_take_entry = (fill_stream[i] & (~head_valid_q[i] | (pick_stream[i] & ~next_valid_q[i])))
                           | (refill_here & ~head_valid_q[i]);
    assign next_take_entry = (fill_stream[i] & head_valid_q[i] & ~pick_stream[i])
                           | (refill_here & head_valid_q[i]);

    assign head_time_load       = head_take_next | head_take_entry | stale_move[i];
    assign head_descriptor_load = head_take_next | head_take_entry;

    tre_clock_gate u_head_time_gate (
      .clk         (clk),
      .enable      (head_time_load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (head_time_clk)
    );

    tre_clock_gate u_head_descriptor_gate (
      .clk         (clk),
      .enable      (head_descriptor_load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (head_descriptor_clk)
    );

    tre_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_take_entry),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    // Head time, reset to 0 so that a first descriptor after reset counts from 0
    always_ff @(posedge head_time_clk) begin
      if (core_reset) begin
        head_time_q <= '0;
      end else if (data_here) begin
        head_time_q <= entry_time;
      end else if (stale_move[i]) begin
        head_time_q <= {line_time_q, 16'b0};
      end else begin
        head_time_q <= next_time_q;
      end
    end

    always_ff @(posedge head_descriptor_clk) begin
      if (data_here) begin
        head_address_q <= entry_address;
        head_length_q  <= entry_length;
      end else begin
        head_address_q <= next_address_q;
        head_length_q  <= next_length_q;
      end
    end

    always_ff @(posedge next_clk) begin
      next_time_q    <= entry_time;
      next_address_q <= entry_address;
      next_length_q  <= entry_length;
    end

    assign head_time[i]    = head_time_q;
    assign head_address[i] = head_address_q;
    assign head_length[i]  = head_length_q;
    assign next_time[i]    = next_time_q;

    // Slot flags
    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_valid_q[i] <= 1'b0;
        next_valid_q[i] <= 1'b0;
      end else begin
        if (head_take_next || head_take_entry) begin
          head_valid_q[i] <= 1'b1;
        end else if (pick_stream[i]) begin
          head_valid_q[i] <= 1'b0;
        end
        if (next_take_entry) begin
          next_valid_q[i] <= 1'b1;
        end else if (pick_stream[i]) begin
          next_valid_q[i] <= 1'b0;
        end
      end
    end

    // Row and column state
    always_ff @(posedge clk) begin
      if (core_reset) begin
        current_q[i] <= 1'b0;
      end else if (!in_window_q[i] || head_take_entry || stale_move[i]) begin
        current_q[i] <= 1'b0;
      end else if (pick_stream[i] && !next_valid_q[i]) begin
        current_q[i] <= 1'b0;
      end else if (subject_write_q && subject_q[i]) begin
        current_q[i] <= 1'b1;
      end
    end

    // Window and stale tests
    always_ff @(posedge clk) begin
      if (core_reset) begin
        in_window_q[i] <= 1'b0;
        stale_q[i]     <= 1'b0;
      end else begin
        in_window_q[i] <= behind48(head_time_q[63:16], window_limit_q);
        stale_q[i]     <= behind48(head_time_q[63:16], stale_limit_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order matrix
  // --------------------------------------------------------------------------

  logic [PAIRS-1:0]       order_q;
  logic [NUM_STREAMS-1:0] subject_first;

  // subject_first[j] is 1 when the subject goes before stream j. A subject
  // above j wins only on a strictly earlier time, so its carry is 1.
  for (genvar j = 0; j < NUM_STREAMS; j++) begin : gen_compare
    logic subject_above;

    if (j == NUM_STREAMS - 1) begin : gen_top
      assign subject_above = 1'b0;
    end else begin : gen_lower
      assign subject_above = |subject_q[NUM_STREAMS-1:j+1];
    end

    assign subject_first[j] = behind32(subject_time_q, head_time[j][47:16], subject_above);
  end

  for (genvar a = 0; a < NUM_STREAMS; a++) begin : gen_row
    for (genvar b = a + 1; b < NUM_STREAMS; b++) begin : gen_column
      localparam int P = pair_index(a, b);

      always_ff @(posedge clk) begin
        if (subject_write_q && subject_q[a]) begin
          order_q[P] <= subject_first[b];
        end else if (subject_write_q && subject_q[b]) begin
          order_q[P] <= ~subject_first[a];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_STREAMS; i++) begin : gen_pick
    logic [NUM_STREAMS-1:0] beats;

    for (genvar j = 0; j < NUM_STREAMS; j++) begin : gen_beats
      if (j == i) begin : gen_self
        assign beats[j] = 1'b1;
      end else if (i < j) begin : gen_upper
        assign beats[j] = order_q[pair_index(i, j)] | ~eligible[j];
      end else begin : gen_lower
        assign beats[j] = ~order_q[pair_index(j, i)] | ~eligible[j];
      end
    end

    assign winner[i] = eligible[i] & (&beats);
  end

  // Hold picks while any stream in the window waits for its row and column,
  // or while an empty head waits for a descriptor already in the store, so
  // that a late update or fill never lets a later time go first.
  logic head_fill_pending;

  assign head_fill_pending = |(~head_valid_q & (queue_nonempty | fill_stream));
  assign pick_enable       = enable_q & ~b_cycle_q & ~release_full_q & ~(|needs_update) & ~head_fill_pending;
  assign pick_valid        = pick_enable & (|eligible);
  assign pick_stream       = winner & {NUM_STREAMS{pick_enable}};

  assign slot_open = ~next_valid_q & {NUM_STREAMS{enable_q}};

  // Winner mux
  logic [47:0] winner_address;
  logic [13:0] winner_length;
  logic [34:0] winner_time;
  logic [31:0] winner_next_time;
  logic        winner_has_next;

  always_comb begin
    winner_address   = '0;
    winner_length    = '0;
    winner_time      = '0;
    winner_next_time = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      winner_address   = winner_address   | (head_address[i]     & {48{pick_stream[i]}});
      winner_length    = winner_length    | (head_length[i]      & {14{pick_stream[i]}});
      winner_time      = winner_time      | (head_time[i][50:16] & {35{pick_stream[i]}});
      winner_next_time = winner_next_time | (next_time[i][47:16] & {32{pick_stream[i]}});
    end
  end

  assign winner_has_next = |(pick_stream & next_valid_q);

  // --------------------------------------------------------------------------
  // Subject of the row and column write
  // --------------------------------------------------------------------------

  logic [NUM_STREAMS-1:0] update_candidates;
  logic [NUM_STREAMS-1:0] update_select;
  logic [31:0]            update_time;

  // An update selected here is written in the next cycle, which is never a
  // B cycle because a pending update holds the pick.
  assign update_candidates = needs_update & ~(subject_q & {NUM_STREAMS{subject_write_q}});
  assign update_select     = lowest(update_candidates);

  always_comb begin
    update_time = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      update_time = update_time | (head_time[i][47:16] & {32{update_select[i]}});
    end
  end

  // The winner owns the refill data in the B cycle. Its own register keeps
  // b_cycle_q out of the base select ahead of the refill sum.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      b_cycle_q       <= 1'b0;
      refill_owner_q  <= '0;
      subject_write_q <= 1'b0;
    end else begin
      b_cycle_q      <= pick_valid;
      refill_owner_q <= pick_stream;
      if (pick_valid) begin
        subject_write_q <= winner_has_next;
      end else begin
        subject_write_q <= |update_candidates;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      subject_q      <= pick_stream;
      subject_time_q <= winner_next_time;
    end else begin
      subject_q      <= update_select;
      subject_time_q <= update_time;
    end
  end

  // --------------------------------------------------------------------------
  // Stale rule
  // --------------------------------------------------------------------------

  logic [NUM_STREAMS-1:0] stale_candidates;

  // A stream with a head waits until it is current, so that a move never
  // meets a pending update. The last stream moved is skipped for one cycle
  // because its stale bit still shows the old time.
  assign stale_candidates = stale_q & (~head_valid_q | current_q) & ~stale_last_q & ~data_owner;
  assign stale_move       = lowest(stale_candidates) & {NUM_STREAMS{~pick_valid}};

  logic stream_stale_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stale_last_q   <= '0;
      stream_stale_q <= 1'b0;
    end else begin
      stale_last_q   <= stale_move;
      stream_stale_q <= |stale_move;
    end
  end

  assign stream_stale = stream_stale_q;

  // --------------------------------------------------------------------------
  // Release register
  // --------------------------------------------------------------------------

  logic [47:0] release_address_q;
  logic [13:0] release_length_q;
  logic [34:0] release_time_q;
  logic        release_clk;
  logic [7:0]  release_words;
  logic        buffer_room;
  logic        release_ready;
  logic        release_go;
  logic        fetch_load;

  tre_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_address_q <= winner_address;
    release_length_q  <= winner_length;
    release_time_q    <= winner_time;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_full_q <= 1'b0;
    end else if (pick_valid) begin
      release_full_q <= 1'b1;
    end else if (release_go) begin
      release_full_q <= 1'b0;
    end
  end

  // ceil(length / 64) <= free_words is tested as length <= 64 x free_words
  assign release_words = release_length_q[13:6] + {7'b0, |release_length_q[5:0]};
  assign buffer_room   = {free_words, 6'b0} >= {2'b0, release_length_q};
  assign release_ready = release_full_q & buffer_room & release_room;

  // --------------------------------------------------------------------------
  // Fetch request port and frame buffer credit
  // --------------------------------------------------------------------------

  logic        fetch_valid_q;
  logic [63:0] fetch_data_q;
  logic        alloc_valid_q;
  logic [7:0]  alloc_words_q;
  logic        frame_released_q;

  // fetch_ready loads the output register directly, with no registered copy
  assign fetch_load = fetch_ready | ~fetch_valid_q;
  assign release_go = release_ready & fetch_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid_q <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid_q <= release_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_data_q <= {2'b0, release_length_q, release_address_q};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_valid_q    <= 1'b0;
      frame_released_q <= 1'b0;
    end else begin
      alloc_valid_q    <= release_go;
      frame_released_q <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    alloc_words_q <= release_words;
  end

  assign fetch_valid    = fetch_valid_q;
  assign fetch_data     = fetch_data_q;
  assign alloc_valid    = alloc_valid_q;
  assign alloc_words    = alloc_words_q;
  assign frame_released = frame_released_q;

  assign release_valid  = release_go;
  assign release_time   = release_time_q;
  assign release_length = release_length_q;

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  logic front_idle_q;
  logic front_busy;

  assign front_busy = ~intake_idle
                    | ~store_empty
                    | (|head_valid_q)
                    | (|fill_stream)
                    | (b_cycle_q & refill_valid)
                    | release_full_q
                    | fetch_valid_q
                    | ~gap_idle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_idle_q <= 1'b1;
    end else begin
      front_idle_q <= ~front_busy;
    end
  end

  assign front_idle = front_idle_q;

endmodule
