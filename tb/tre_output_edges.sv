// ============================================================================
// tre_output_edges.sv    Outputs change only at their clock's rising edge
// ============================================================================

module tre_output_edges (
  input  logic         scan_mode,
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         cfg_clk,
  input  logic         desc_ready,
  input  logic         fetch_valid,
  input  logic [63:0]  fetch_data,
  input  logic         frm_ready,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_ctrl,
  input  logic         cfg_ack,
  input  logic [31:0]  cfg_rdata
);

  import tre_tb_pkg::*;

  // Every output is a register on the rising edge of its clock (Interface
  // Datasheet, section 2). The value sampled at a falling edge must therefore
  // still stand at the next rising edge, where the sample is taken before
  // the registers load. In scan mode the outputs follow scan_clk and are not
  // checked.
  logic [66:0]  core_outputs;
  logic [575:0] tx_outputs;
  logic [32:0]  cfg_outputs;
  logic [66:0]  core_at_fall;
  logic [575:0] tx_at_fall;
  logic [32:0]  cfg_at_fall;
  bit           core_fallen;
  bit           tx_fallen;
  bit           cfg_fallen;

  assign core_outputs = {desc_ready, fetch_valid, frm_ready, fetch_data};
  assign tx_outputs   = {line_ctrl, line_data};
  assign cfg_outputs  = {cfg_ack, cfg_rdata};

  initial begin
    core_fallen = 1'b0;
    tx_fallen   = 1'b0;
    cfg_fallen  = 1'b0;
  end

  // Core clock outputs
  always @(negedge core_clk) begin
    core_at_fall = core_outputs;
    core_fallen  = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!scan_mode && core_fallen && core_outputs !== core_at_fall) begin
      fail($sformatf("desc_ready, fetch_valid, frm_ready or fetch_data changed between a falling and a rising edge of core_clk (%h to %h)",
                     core_at_fall, core_outputs));
    end
  end

  // Line port
  always @(negedge tx_clk) begin
    tx_at_fall = tx_outputs;
    tx_fallen  = 1'b1;
  end

  always @(posedge tx_clk) begin
    if (!scan_mode && tx_fallen && tx_outputs !== tx_at_fall) begin
      fail("line_data or line_ctrl changed between a falling and a rising edge of tx_clk");
    end
  end

  // Register port
  always @(negedge cfg_clk) begin
    cfg_at_fall = cfg_outputs;
    cfg_fallen  = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (!scan_mode && cfg_fallen && cfg_outputs !== cfg_at_fall) begin
      fail($sformatf("cfg_ack or cfg_rdata changed between a falling and a rising edge of cfg_clk (%h to %h)",
                     cfg_at_fall, cfg_outputs));
    end
  end

endmodule
