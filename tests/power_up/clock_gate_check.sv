// ============================================================================
// clock_gate_check.sv    Gate enable held during its domain's reset
// ============================================================================

module clock_gate_check (
  input logic clk,
  input logic cell_enable
);

  import power_up_pkg::*;

  int       domain = -1;
  bit       seen_edge;
  realtime  last_edge;
  int       edges_in_reset [3];
  int       checks;
  bit       held_closed;

  // The register file's read data takes no reset and must hold through a
  // core reset until the register port has taken it, so its gate is the one
  // that stays closed in reset. That gate is checked the other way round.
  localparam string HELD_GATE = "u_regs.u_read_data_gate.u_reset_enable_check";

  initial begin
    string path;
    path = $sformatf("%m");
    held_closed = path.len() > HELD_GATE.len()
                  && path.substr(path.len() - HELD_GATE.len(), path.len() - 1) == HELD_GATE;
    gates_bound++;
  end

  // The cell latches its enable while the clock is low, so the value just
  // before a rising edge decides whether that edge passes. Every edge from
  // the third after the pin falls must pass, because the domain's registers
  // take their synchronous reset there.
  always @(posedge clk) begin
    if (seen_edge && domain < 0) begin
      domain = domain_of_period($realtime - last_edge);
      if (domain < 0) begin
        $error("power-up: %m runs at %.3f ns, on no functional clock", $realtime - last_edge);
      end
    end
    seen_edge = 1'b1;
    last_edge = $realtime;

    for (int index = 0; index < 3; index++) begin
      edges_in_reset[index] = reset_pin_low[index] ? edges_in_reset[index] + 1 : 0;
    end

    if (domain >= 0 && edges_in_reset[domain] >= 3) begin
      if (checks == 0) begin
        gates_checked++;
      end
      checks++;
      if (held_closed) begin
        assert (cell_enable === 1'b0)
          else $error("power-up: %m enable is %b in edge %0d of the %s reset, where the held data must not load",
                      cell_enable, edges_in_reset[domain], DOMAIN_NAME[domain]);
      end else begin
        assert (cell_enable === 1'b1)
          else $error("power-up: %m enable is %b in edge %0d of the %s reset", cell_enable,
                      edges_in_reset[domain], DOMAIN_NAME[domain]);
      end
    end
  end

endmodule

bind tre_clock_gate clock_gate_check u_reset_enable_check (
  .clk         (clk),
  .cell_enable (u_cell.ENA)
);
