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

endmodule
