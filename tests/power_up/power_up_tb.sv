// ============================================================================
// power_up_tb.sv    Four-state power-up and reset bench
// ============================================================================

`timescale 1ns/1ps

module power_up_tb;

  import power_up_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n;
  logic tx_rst_n;
  logic cfg_rst_n;

  initial begin
    forever #(PERIOD_NS[CORE] / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #(PERIOD_NS[TX] / 2) tx_clk = ~tx_clk;
  end

  initial begin
    #1.13;
    forever #(PERIOD_NS[CFG] / 2) cfg_clk = ~cfg_clk;
  end

  always_comb begin
    reset_pin_low[CORE] = (core_rst_n === 1'b0);
    reset_pin_low[TX]   = (tx_rst_n === 1'b0);
    reset_pin_low[CFG]  = (cfg_rst_n === 1'b0);
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Data inputs stay unknown throughout. Only the valid, ready and request
  // inputs and the test controls are driven.
  logic         desc_ready;
  logic         fetch_valid;
  logic [63:0]  fetch_data;
  logic         frm_ready;
  logic [511:0] line_data;
  logic [63:0]  line_ctrl;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [31:0]  scan_out;

  celestine_tre dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   ('x),
    .fetch_valid (fetch_valid),
    .fetch_ready (1'b0),
    .fetch_data  (fetch_data),
    .frm_valid   (1'b0),
    .frm_ready   (frm_ready),
    .frm_data    ('x),
    .line_data   (line_data),
    .line_ctrl   (line_ctrl),
    .cfg_req     (1'b0),
    .cfg_we      (1'bx),
    .cfg_addr    ('x),
    .cfg_wdata   ('x),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reset state by domain
  // ==========================================================================

  // A reset acts from the third rising edge after the pin falls, and the
  // domain runs normally from the fifth rising edge after it rises.
  int edges_low   [3];
  int edges_high  [3];
  bit reset_acted [3];

  task automatic count_edge(int domain);
    if (reset_pin_low[domain]) begin
      edges_low[domain]++;
      edges_high[domain] = 0;
      if (edges_low[domain] >= 3) begin
        reset_acted[domain] = 1'b1;
      end
    end else begin
      edges_low[domain] = 0;
      edges_high[domain]++;
    end
  endtask

  function automatic bit in_reset(int domain);
    return reset_acted[domain] &&
           (reset_pin_low[domain] ? edges_low[domain] >= 3 : edges_high[domain] < 5);
  endfunction

  always @(posedge core_clk) count_edge(CORE);
  always @(posedge tx_clk)   count_edge(TX);
  always @(posedge cfg_clk)  count_edge(CFG);

  // ==========================================================================
  // Output checks
  // ==========================================================================

  localparam logic [511:0] IDLE_DATA = {64{8'h07}};
  localparam logic [63:0]  IDLE_CTRL = '1;

  int failures;
  int checks;

  task automatic report(string what);
    failures++;
    if (failures <= 20) begin
      $error("power-up: %s at %.3f ns", what, $realtime);
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change
  always @(negedge core_clk) begin
    if (reset_acted[CORE]) begin
      checks++;
      if ($isunknown({desc_ready, frm_ready, fetch_valid})) begin
        report($sformatf("desc_ready %b, frm_ready %b, fetch_valid %b unknown", desc_ready, frm_ready,
                         fetch_valid));
      end else if (in_reset(CORE) && (desc_ready || frm_ready || fetch_valid)) begin
        report($sformatf("desc_ready %b, frm_ready %b, fetch_valid %b in core reset", desc_ready,
                         frm_ready, fetch_valid));
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out %h unknown", scan_out));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (reset_acted[CFG]) begin
      checks++;
      if ($isunknown(cfg_ack)) begin
        report("cfg_ack unknown");
      end else if (in_reset(CFG) && cfg_ack) begin
        report("cfg_ack is 1 in cfg reset");
      end
    end
  end

  // Nothing is released, so the line carries idle words throughout
  always @(negedge tx_clk) begin
    if (reset_acted[TX]) begin
      checks++;
      if (line_ctrl !== IDLE_CTRL || line_data !== IDLE_DATA) begin
        report($sformatf("line word not idle: line_ctrl %h, line_data %h", line_ctrl, line_data));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each pin is held for the three rising edges that the reset needs to act
  task automatic pulse_reset(int domain);
    case (domain)
      CORE: begin
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      TX: begin
        tx_rst_n = 1'b0;
        repeat (3) @(posedge tx_clk);
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b0;
        repeat (3) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    endcase
  endtask

  // At power-up every domain starts unknown, so all three pins are held
  // until the slowest domain's reset has acted and are then released
  // together. A core domain released earlier would take the unknown request
  // level of a cfg domain that is not yet reset.
  initial begin
    $display("power-up: all three resets from power-up");
    core_rst_n = 1'b0;
    tx_rst_n   = 1'b0;
    cfg_rst_n  = 1'b0;
    wait (reset_acted[CORE] && reset_acted[TX] && reset_acted[CFG]);
    #0.1;
    core_rst_n = 1'b1;
    tx_rst_n   = 1'b1;
    cfg_rst_n  = 1'b1;
    #100;

    for (int domain = 0; domain < 3; domain++) begin
      $display("power-up: %s reset alone", DOMAIN_NAME[domain]);
      #1.7;
      pulse_reset(domain);
      #100;
    end

    $display("power-up: %0d output checks, %0d failed", checks, failures);
    $display("power-up: %0d of %0d clock gates checked through their reset", gates_checked, gates_bound);
    if (gates_bound == 0 || gates_checked != gates_bound) begin
      $error("power-up: %0d clock gates were never seen in their reset", gates_bound - gates_checked);
    end
    if (failures > 0) begin
      $error("power-up: %0d output checks failed", failures);
    end
    if (failures == 0 && gates_bound > 0 && gates_checked == gates_bound) begin
      $display("POWER-UP PASS");
    end
    $finish;
  end

endmodule
