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

endmodule
