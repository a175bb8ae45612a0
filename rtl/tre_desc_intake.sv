// ============================================================================
// tre_desc_intake.sv    Descriptor checks, gap scaling and store writes
// ============================================================================

module tre_desc_intake #(
  parameter int NUM_STREAMS = 32
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Store write
  output logic         store_write_valid,
  output logic [6:0]   store_write_stream,
  output logic [127:0] store_write_entry,
  input  logic         store_write_taken,

  // Status and events
  output logic         intake_idle,
  output logic         desc_accepted,
  output logic         desc_rejected
);

  localparam logic [15:0] LENGTH_MIN = 16'd64;
  localparam logic [15:0] LENGTH_MAX = 16'd9216;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic         desc_ready_q;
  logic [1:0]   skid_count_q;
  logic         skid_write_q;
  logic         skid_read_q;
  logic [127:0] skid_data [2];
  logic         skid_take;
  logic         skid_pop;
  logic [1:0]   skid_count_next;

  assign skid_take = desc_valid & desc_ready_q;

  for (genvar k = 0; k < 2; k++) begin : gen_skid
    logic         skid_clk;
    logic [127:0] skid_data_q;

    tre_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_take && skid_write_q == 1'(k)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data_q <= desc_data;
    end

    assign skid_data[k] = skid_data_q;
  end

  assign skid_count_next = skid_count_q + {1'b0, skid_take} - {1'b0, skid_pop};

  // desc_ready is a register, so it falls as the second entry is taken
  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_ready_q <= 1'b0;
      skid_count_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
    end else begin
      desc_ready_q <= skid_count_next != 2'd2;
      skid_count_q <= skid_count_next;
      skid_write_q <= skid_write_q ^ skid_take;
      skid_read_q  <= skid_read_q ^ skid_pop;
    end
  end

  assign desc_ready = desc_ready_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [127:0] head;
  logic [15:0]  head_length;
  logic [6:0]   head_stream;
  logic [55:0]  head_gap;
  logic         head_reject;

  assign head        = skid_data[skid_read_q];
  assign head_length = head[63:48];
  assign head_stream = head[70:64];
  assign head_gap    = head[127:72];
  assign head_reject = (head_stream >= 7'(NUM_STREAMS))
                     | (head_length < LENGTH_MIN)
                     | (head_length > LENGTH_MAX);

  // --------------------------------------------------------------------------
  // Gap x 50 pipeline
  // --------------------------------------------------------------------------

  logic         stage1_valid_q;
  logic [47:0]  stage1_address_q;
  logic [13:0]  stage1_length_q;
  logic         stage1_first_q;
  logic [6:0]   stage1_stream_q;
  logic [55:0]  stage1_gap_q;
  logic [61:0]  stage1_gap48_q;
  logic         stage1_clk;
  logic         stage1_load;

  logic         stage2_valid_q;
  logic [127:0] stage2_entry_q;
  logic [6:0]   stage2_stream_q;
  logic         stage2_clk;
  logic         stage2_load;

  // Stage 2 loads only when empty, so no late store grant reaches the wide
  // enables; the store takes at most one write every two cycles anyway.
  assign stage2_load = stage1_valid_q & ~stage2_valid_q;
  assign stage1_load = (skid_count_q != 2'd0) & ~head_reject & (~stage1_valid_q | stage2_load);
  assign skid_pop    = (skid_count_q != 2'd0) & (head_reject | ~stage1_valid_q | stage2_load);

  tre_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // gap x 32 + gap x 16
  always_ff @(posedge stage1_clk) begin
    stage1_address_q <= head[47:0];
    stage1_length_q  <= head_length[13:0];
    stage1_first_q   <= head[71];
    stage1_stream_q  <= head_stream;
    stage1_gap_q     <= head_gap;
    stage1_gap48_q   <= {1'b0, head_gap, 5'b0} + {2'b0, head_gap, 4'b0};
  end

  tre_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // + gap x 2, then the entry as the store holds it
  always_ff @(posedge stage2_clk) begin
    stage2_entry_q  <= {3'b0,
                        stage1_gap48_q + {5'b0, stage1_gap_q, 1'b0},
                        stage1_first_q,
                        stage1_length_q,
                        stage1_address_q};
    stage2_stream_q <= stage1_stream_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      if (stage1_load) begin
        stage1_valid_q <= 1'b1;
      end else if (stage2_load) begin
        stage1_valid_q <= 1'b0;
      end
      if (stage2_load) begin
        stage2_valid_q <= 1'b1;
      end else if (store_write_taken) begin
        stage2_valid_q <= 1'b0;
      end
    end
  end

  assign store_write_valid  = stage2_valid_q;
  assign store_write_stream = stage2_stream_q;
  assign store_write_entry  = stage2_entry_q;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic desc_accepted_q;
  logic desc_rejected_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_accepted_q <= 1'b0;
      desc_rejected_q <= 1'b0;
    end else begin
      desc_accepted_q <= store_write_taken;
      desc_rejected_q <= (skid_count_q != 2'd0) & head_reject;
    end
  end

  assign desc_accepted = desc_accepted_q;
  assign desc_rejected = desc_rejected_q;
  assign intake_idle   = (skid_count_q == 2'd0) & ~stage1_valid_q & ~stage2_valid_q;

endmodule
