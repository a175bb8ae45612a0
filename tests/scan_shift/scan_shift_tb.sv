// ============================================================================
// scan_shift_tb.sv    Shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 32;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  // ----------------------------------------------------------------------------
  // Chain list
  // ----------------------------------------------------------------------------

  // The layout's chain list gives one line per flop: chain, clock, position
  // and instance
  localparam string DOMAIN_NAME [3] = '{"core_clk", "tx_clk", "cfg_clk"};

  int unsigned length [CHAINS];
  int unsigned domain [CHAINS];
  int unsigned margin;
  int unsigned cycles;

  initial begin
    string chain_file;
    string line;
    string clock;
    string flop;
    int    handle;
    int    chain;
    int    position;
    int unsigned longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", chain_file);
    end
    void'($fgets(line, handle));
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%d %s %d %s", chain, clock, position, flop) != 4 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: unreadable line in %s: %s", chain_file, line);
      end
      if (position != length[chain]) begin
        $fatal(1, "scan shift: chain %0d lists position %0d after %0d flops", chain, position, length[chain]);
      end
      length[chain]++;
      domain[chain] = (clock == "tx_clk") ? 1 : (clock == "cfg_clk") ? 2 : 0;
      if (clock != DOMAIN_NAME[domain[chain]]) begin
        $fatal(1, "scan shift: chain %0d on unknown clock %s", chain, clock);
      end
    end
    $fclose(handle);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", index, chain_file);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
  end

  // ----------------------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  celestine_tre dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .tx_clk      (1'b0),
    .tx_rst_n    (1'b1),
    .cfg_clk     (1'b0),
    .cfg_rst_n   (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   ('0),
    .fetch_valid (),
    .fetch_ready (1'b0),
    .fetch_data  (),
    .frm_valid   (1'b0),
    .frm_ready   (),
    .frm_data    ('0),
    .line_data   (),
    .line_ctrl   (),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  // Each cycle samples scan_out and drives the next scan_in bit at the
  // falling edge, so that both are settled at the rising edge.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
      shifted_out[cycle] = scan_out;
      shifted_in[cycle]  = $urandom();
      scan_in = shifted_in[cycle];
      #(PERIOD_NS / 2);
      scan_clk = 1'b1;
    end
    check_chains();
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------------

  // After k rising edges a chain of n flops shows the bit that entered at
  // cycle k - n, inverted once per flop.
  function automatic bit chain_matches(int chain, int unsigned delay, bit invert);
    for (int unsigned cycle = delay; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int measured_length(int chain);
    for (int unsigned delay = 1; delay + 8 <= cycles; delay++) begin
      if (chain_matches(chain, delay, delay[0])) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check_chains();
    int unsigned shortest [3] = '{default: 0};
    int unsigned longest  [3] = '{default: 0};
    int unsigned count    [3] = '{default: 0};
    int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned expected = length[chain];
      if (chain_matches(chain, expected, expected[0])) begin
        $display("scan shift: chain %2d  %s  %5d flops  pass", chain, DOMAIN_NAME[domain[chain]], expected);
      end else begin
        int found = measured_length(chain);
        failures++;
        if (found < 0) begin
          $error("scan shift: chain %2d  %s  %5d flops  FAIL, scan_out does not follow scan_in", chain,
                 DOMAIN_NAME[domain[chain]], expected);
        end else begin
          $error("scan shift: chain %2d  %s  %5d flops  FAIL, shifts through %0d", chain,
                 DOMAIN_NAME[domain[chain]], expected, found);
        end
      end
      if (count[domain[chain]] == 0 || expected < shortest[domain[chain]]) begin
        shortest[domain[chain]] = expected;
      end
      if (expected > longest[domain[chain]]) begin
        longest[domain[chain]] = expected;
      end
      count[domain[chain]]++;
    end

    for (int index = 0; index < 3; index++) begin
      $display("scan shift: %s  %2d chains of %0d to %0d flops", DOMAIN_NAME[index], count[index],
               shortest[index], longest[index]);
    end
    $display("scan shift: %0d cycles shifted, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endtask

endmodule
