// ============================================================================
// tre_gap_control.sv    Planned start blocks and release record queue
// ============================================================================

module tre_gap_control (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Releases from the scheduler
  input  logic        release_valid,
  input  logic [34:0] release_time,
  input  logic [13:0] release_length,
  output logic        release_room,
  output logic        gap_idle,

  // Records to the aligner
  output logic        record_valid,
  input  logic        record_ready,
  output logic [31:0] record_block,
  output logic [13:0] record_length
);

  localparam int DEPTH = 128;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid_q;
  logic [34:0] input_time_q;
  logic [13:0] input_length_q;
  logic        input_clk;

  tre_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (release_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_time_q   <= release_time;
    input_length_q <= release_length;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= release_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Planned block
  // --------------------------------------------------------------------------

  // floor((T_int + 4) / 8) modulo 2^32, from T_int bits 34:0
  logic [31:0] planned_block;

  assign planned_block = 32'((input_time_q + 35'd4) >> 3);

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [45:0] queue_entry [DEPTH];
  logic        queue_nonempty;
  logic        output_valid_q;
  logic        output_load;
  logic        record_taken;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic        entry_clk;
    logic [45:0] entry_q;

    tre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid_q && write_pointer_q[6:0] == 7'(k)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {planned_block, input_length_q};
    end

    assign queue_entry[k] = entry_q;
  end

  assign queue_nonempty = write_pointer_q != read_pointer_q;
  assign record_taken   = output_valid_q & record_ready;
  assign output_load    = queue_nonempty & (~output_valid_q | record_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      output_valid_q  <= 1'b0;
    end else begin
      if (input_valid_q) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (output_load) begin
        read_pointer_q <= read_pointer_q + 8'd1;
        output_valid_q <= 1'b1;
      end else if (record_taken) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic        output_clk;
  logic [31:0] output_block_q;
  logic [13:0] output_length_q;

  tre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {output_block_q, output_length_q} <= queue_entry[read_pointer_q[6:0]];
  end

  assign record_valid  = output_valid_q;
  assign record_block  = output_block_q;
  assign record_length = output_length_q;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Releases in the input register, the queue and the output register
  logic [7:0] held_q;
  logic [7:0] held_after_take;
  logic       room_q;
  logic       idle_q;

  assign held_after_take = held_q - {7'b0, record_taken};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_q <= '0;
      room_q <= 1'b1;
      idle_q <= 1'b1;
    end else begin
      held_q <= held_after_take + {7'b0, release_valid};
      if (release_valid) begin
        room_q <= held_after_take < 8'(DEPTH - 1);
        idle_q <= 1'b0;
      end else begin
        room_q <= held_after_take < 8'(DEPTH);
        idle_q <= held_after_take == 8'd0;
      end
    end
  end

  assign release_room = room_q;
  assign gap_idle     = idle_q;

endmodule
