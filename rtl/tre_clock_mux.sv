// ============================================================================
// tre_clock_mux.sv    Functional or scan clock select
// ============================================================================

module tre_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in both modes, so the select never switches a live clock
  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
