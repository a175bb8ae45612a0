// ============================================================================
// tre_frame_buffer.sv    Two-bank frame word buffer
// ============================================================================

module tre_frame_buffer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Frame input port
  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [511:0] frm_data,

  // Allocation by the scheduler
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_words,
  output logic [9:0]   free_words,

  // Aligner
  output logic [9:0]   write_pointer,
  input  logic [9:0]   free_pointer,
  input  logic         read_valid,
  input  logic [8:0]   read_address,
  output logic [511:0] read_data
);

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [9:0] alloc_pointer;
  logic [9:0] alloc_pointer_next;
  logic [9:0] free_words_q;

  assign alloc_pointer_next = alloc_pointer + (alloc_valid ? {2'd0, alloc_words} : 10'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_pointer <= '0;
      free_words_q  <= 10'd512;
    end else begin
      alloc_pointer <= alloc_pointer_next;
      free_words_q  <= 10'd512 - (alloc_pointer_next - free_pointer);
    end
  end

  assign free_words = free_words_q;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic         skid_write_index;
  logic         skid_read_index;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         frm_ready_q;
  logic         accept;
  logic         dequeue;
  logic [511:0] skid_data [2];
  logic [511:0] skid_head;

  assign accept          = frm_valid & frm_ready_q;
  assign skid_count_next = skid_count + {1'b0, accept} - {1'b0, dequeue};
  assign skid_head       = skid_data[skid_read_index];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
      skid_count       <= '0;
      frm_ready_q      <= 1'b0;
    end else begin
      skid_write_index <= skid_write_index ^ accept;
      skid_read_index  <= skid_read_index ^ dequeue;
      skid_count       <= skid_count_next;
      frm_ready_q      <= ~skid_count_next[1];
    end
  end

  assign frm_ready = frm_ready_q;

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic entry_clk;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (skid_write_index == e[0])),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= frm_data;
    end

    assign skid_data[e] = entry_q;
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // One slot per bank. The queue holds the two oldest unwritten words, which
  // always fall in different banks, and a slot may write before the older one
  // when a read holds the other bank.
  logic [9:0] enqueue_pointer;
  logic [9:0] write_pointer_q;
  logic [9:0] queued_words;
  logic [1:0] pending;
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [7:0] slot_row [2];
  logic [511:0] slot_data [2];
  logic       oldest_bank;
  logic       oldest_written;
  logic       younger_left;

  assign queued_words   = enqueue_pointer - write_pointer_q;
  assign dequeue        = (skid_count != 2'd0) & (queued_words < 10'd2);
  assign oldest_bank    = write_pointer_q[0];
  assign oldest_written = bank_write[oldest_bank];
  assign younger_left   = (queued_words == 10'd2) & pending[~oldest_bank] & ~bank_write[~oldest_bank];

  for (genvar b = 0; b < 2; b++) begin : gen_queue
    logic slot_clk;
    logic slot_load;

    assign bank_read[b]  = read_valid & (read_address[0] == b[0]);
    assign bank_write[b] = pending[b] & ~bank_read[b];
    assign slot_load     = dequeue & (enqueue_pointer[0] == b[0]);

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [511:0] data_q;
    logic [7:0]   row_q;

    always_ff @(posedge slot_clk) begin
      data_q <= skid_head;
      row_q  <= enqueue_pointer[8:1];
    end

    assign slot_data[b] = data_q;
    assign slot_row[b]  = row_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        pending[b] <= 1'b0;
      end else begin
        pending[b] <= (pending[b] & ~bank_write[b]) | slot_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enqueue_pointer <= '0;
      write_pointer_q <= '0;
    end else begin
      enqueue_pointer <= enqueue_pointer + {9'd0, dequeue};
      if (oldest_written) begin
        write_pointer_q <= younger_left ? write_pointer_q + 10'd1 : enqueue_pointer;
      end
    end
  end

  assign write_pointer = write_pointer_q;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]   read_row;
  logic [511:0] bank_data [2];
  logic [7:0]   read_bank_slice;

  assign read_row = read_address[8:1];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar s = 0; s < 4; s++) begin : gen_slice
      tre_sram_256x128 u_ram (
        .clk        (clk),
        .enable     (bank_write[b] | bank_read[b]),
        .write      (bank_write[b]),
        .address    (bank_write[b] ? slot_row[b] : read_row),
        .write_data (slot_data[b][128*s +: 128]),
        .read_data  (bank_data[b][128*s +: 128])
      );
    end
  end

  // Bank select, one copy per 64-bit slice to keep its fanout local
  always_ff @(posedge clk) begin
    read_bank_slice <= {8{read_address[0]}};
  end

  for (genvar s = 0; s < 8; s++) begin : gen_read_mux
    assign read_data[64*s +: 64] = read_bank_slice[s] ? bank_data[1][64*s +: 64] : bank_data[0][64*s +: 64];
  end

endmodule
