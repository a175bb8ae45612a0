// ============================================================================
// tre_desc_store.sv    Descriptor store, stream queues and free list
// ============================================================================

module tre_desc_store #(
  parameter int NUM_STREAMS = 32
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Intake writes
  input  logic                   store_write_valid,
  input  logic [6:0]             store_write_stream,
  input  logic [127:0]           store_write_entry,
  output logic                   store_write_taken,

  // Scheduler reads
  input  logic                   pick_valid,
  input  logic [NUM_STREAMS-1:0] pick_stream,
  input  logic [NUM_STREAMS-1:0] slot_open,
  output logic [NUM_STREAMS-1:0] fill_stream,
  output logic [NUM_STREAMS-1:0] queue_nonempty,
  output logic                   refill_valid,
  output logic [127:0]           read_entry,

  // Occupancy
  output logic [8:0]             store_free,
  output logic                   store_empty
);

  function automatic logic [NUM_STREAMS-1:0] lowest(input logic [NUM_STREAMS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // --------------------------------------------------------------------------
  // Stream queues
  // --------------------------------------------------------------------------

  logic [NUM_STREAMS-1:0] queue_nonempty_q;
  logic [7:0]             queue_head_q [NUM_STREAMS];
  logic [7:0]             queue_tail_q [NUM_STREAMS];
  logic [7:0]             link_q       [256];

  logic                   refill_pending_q;
  logic                   refill_valid_q;
  logic [NUM_STREAMS-1:0] refill_stream_q;
  logic [7:0]             refill_entry_q;

  logic                   fill_plan_valid_q;
  logic [NUM_STREAMS-1:0] fill_plan_stream_q;
  logic [7:0]             fill_plan_entry_q;
  logic [NUM_STREAMS-1:0] fill_stream_q;

  logic [255:0]           free_map_q;
  logic [8:0]             free_count_q;
  logic [7:0]             alloc_entry_q;
  logic                   alloc_ready_q;

  logic [NUM_STREAMS-1:0] push_stream;
  logic [7:0]             push_tail;
  logic                   write_wanted;
  logic                   write_taken;
  logic                   fill_go;
  logic                   pop_valid;
  logic [NUM_STREAMS-1:0] pop_stream;
  logic [7:0]             pop_entry;
  logic [7:0]             pop_tail;
  logic                   pop_last;
  logic [7:0]             pop_link;

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  logic [7:0]  refill_entry;
  logic [7:0]  plan_address;
  logic [7:0]  ram_address;
  logic        ram_enable;
  logic        ram_write;
  logic [63:0] read_low;
  logic [63:0] read_high;

  // The cycle of a pick launches the refill read at its closing edge. Every
  // other cycle takes an intake write first, then a planned fill read, except
  // the B cycle, whose queue bookkeeping already uses the link table. A plan
  // for the stream whose fill launched in the last cycle is stale and dropped.
  assign write_wanted = store_write_valid & alloc_ready_q;
  assign write_taken  = write_wanted & ~pick_valid;
  assign fill_go      = fill_plan_valid_q
                      & ~(|(fill_plan_stream_q & fill_stream_q))
                      & ~write_wanted
                      & ~pick_valid
                      & ~refill_pending_q;

  always_comb begin
    refill_entry = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      refill_entry = refill_entry | (queue_head_q[i] & {8{pick_stream[i]}});
    end
  end

  assign plan_address = write_wanted ? alloc_entry_q : fill_plan_entry_q;
  assign ram_address  = pick_valid ? refill_entry : plan_address;
  assign ram_enable   = pick_valid | write_wanted | fill_go;
  assign ram_write    = write_taken;

  tre_sram_256x64 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (store_write_entry[63:0]),
    .read_data  (read_low)
  );

  tre_sram_256x64 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (store_write_entry[127:64]),
    .read_data  (read_high)
  );

  assign read_entry = {read_high, read_low};

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refill_pending_q <= 1'b0;
      refill_valid_q   <= 1'b0;
      fill_stream_q    <= '0;
    end else begin
      refill_pending_q <= pick_valid;
      refill_valid_q   <= pick_valid & |(pick_stream & queue_nonempty_q);
      fill_stream_q    <= fill_plan_stream_q & {NUM_STREAMS{fill_go}};
    end
  end

  always_ff @(posedge clk) begin
    refill_stream_q <= pick_stream;
    refill_entry_q  <= refill_entry;
  end

  assign fill_stream    = fill_stream_q;
  assign queue_nonempty = queue_nonempty_q;
  assign refill_valid   = refill_valid_q;

  // --------------------------------------------------------------------------
  // Fill plan
  // --------------------------------------------------------------------------

  logic [NUM_STREAMS-1:0] fill_candidates;
  logic [NUM_STREAMS-1:0] fill_select;
  logic [7:0]             fill_entry;

  // The plan skips the stream whose fill arrives now and the stream whose
  // refill is booked in this B cycle, because their slot or queue head
  // changes at this edge.
  assign fill_candidates = slot_open
                         & queue_nonempty_q
                         & ~fill_stream_q
                         & ~(refill_stream_q & {NUM_STREAMS{refill_pending_q}});
  assign fill_select     = lowest(fill_candidates);

  always_comb begin
    fill_entry = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      fill_entry = fill_entry | (queue_head_q[i] & {8{fill_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_plan_valid_q  <= 1'b0;
      fill_plan_stream_q <= '0;
    end else begin
      fill_plan_valid_q  <= |fill_candidates;
      fill_plan_stream_q <= fill_select;
    end
  end

  always_ff @(posedge clk) begin
    fill_plan_entry_q <= fill_entry;
  end

  // --------------------------------------------------------------------------
  // Queue bookkeeping
  // --------------------------------------------------------------------------

  // Refill pops are booked in the B cycle, fill pops in their own cycle
  assign pop_valid  = (refill_pending_q & refill_valid_q) | fill_go;
  assign pop_stream = refill_pending_q ? refill_stream_q : fill_plan_stream_q;
  assign pop_entry  = refill_pending_q ? refill_entry_q : fill_plan_entry_q;
  assign pop_link   = link_q[pop_entry];

  always_comb begin
    pop_tail  = '0;
    push_tail = '0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      pop_tail  = pop_tail  | (queue_tail_q[i] & {8{pop_stream[i]}});
      push_tail = push_tail | (queue_tail_q[i] & {8{push_stream[i]}});
    end
  end

  assign pop_last = pop_entry == pop_tail;

  for (genvar i = 0; i < NUM_STREAMS; i++) begin : gen_queue
    logic push_here;
    logic pop_here;

    assign push_stream[i] = store_write_stream == 7'(i);
    assign push_here      = write_taken & push_stream[i];
    assign pop_here       = pop_valid & pop_stream[i];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        queue_nonempty_q[i] <= 1'b0;
      end else if (push_here) begin
        queue_nonempty_q[i] <= 1'b1;
      end else if (pop_here && pop_last) begin
        queue_nonempty_q[i] <= 1'b0;
      end
    end

    // A push onto a queue that empties in the same cycle becomes its head
    always_ff @(posedge clk) begin
      if (push_here && (!queue_nonempty_q[i] || (pop_here && pop_last))) begin
        queue_head_q[i] <= alloc_entry_q;
      end else if (pop_here) begin
        queue_head_q[i] <= pop_link;
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        queue_tail_q[i] <= alloc_entry_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link table
  // --------------------------------------------------------------------------

  logic link_write;

  // The old tail of a queue that empties in this cycle is being freed, so
  // writing its link is harmless.
  assign link_write = write_taken & |(push_stream & queue_nonempty_q);

  for (genvar e = 0; e < 256; e++) begin : gen_link
    logic link_clk;
    logic [7:0] link_row_q;

    tre_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write && push_tail == 8'(e)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_row_q <= alloc_entry_q;
    end

    assign link_q[e] = link_row_q;
  end

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  logic [7:0] first_free;

  // Lowest free entry, found by a binary tree of eight levels
  for (genvar level = 0; level < 8; level++) begin : gen_find
    localparam int NODES = 256 >> (level + 1);

    logic [NODES-1:0] found;
    logic [level:0]   offset [NODES];

    for (genvar k = 0; k < NODES; k++) begin : gen_node
      if (level == 0) begin : gen_leaf
        assign found[k]  = free_map_q[2*k] | free_map_q[2*k+1];
        assign offset[k] = ~free_map_q[2*k];
      end else begin : gen_branch
        assign found[k]  = gen_find[level-1].found[2*k] | gen_find[level-1].found[2*k+1];
        assign offset[k] = gen_find[level-1].found[2*k] ? {1'b0, gen_find[level-1].offset[2*k]}
                                                        : {1'b1, gen_find[level-1].offset[2*k+1]};
      end
    end
  end

  assign first_free = gen_find[7].offset[0];

  // Both counts are ready early, so the late grants only select
  logic [8:0] free_count_up;
  logic [8:0] free_count_down;

  assign free_count_up   = free_count_q + 9'd1;
  assign free_count_down = free_count_q - 9'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_map_q   <= '1;
      free_count_q <= 9'd256;
    end else begin
      for (int e = 0; e < 256; e++) begin
        if (pop_valid && pop_entry == 8'(e)) begin
          free_map_q[e] <= 1'b1;
        end else if (write_taken && alloc_entry_q == 8'(e)) begin
          free_map_q[e] <= 1'b0;
        end
      end
      if (pop_valid && !write_taken) begin
        free_count_q <= free_count_up;
      end else if (write_taken && !pop_valid) begin
        free_count_q <= free_count_down;
      end
    end
  end

  // The map still holds the entry just written, so a fresh entry is offered
  // one cycle after each write.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_ready_q <= 1'b0;
    end else begin
      alloc_ready_q <= gen_find[7].found[0] & ~write_taken;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= first_free;
  end

  assign store_write_taken = write_taken;
  assign store_free        = free_count_q;
  assign store_empty       = free_count_q[8];

endmodule
