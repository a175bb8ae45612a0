// ============================================================================
// power_up_pkg.sv    Reset state shared by the power-up bench
// ============================================================================

package power_up_pkg;

  localparam int CORE = 0;
  localparam int TX   = 1;
  localparam int CFG  = 2;

  localparam string DOMAIN_NAME [3] = '{"core", "tx", "cfg"};
  localparam real   PERIOD_NS   [3] = '{0.74074, 1.28, 5.0};

  // Set by the bench while a reset pin is held low
  bit reset_pin_low [3];

  int gates_bound;
  int gates_checked;

  // A domain is known by the period of its clock, within 5%
  function automatic int domain_of_period(real period);
    for (int domain = 0; domain < 3; domain++) begin
      if (period > 0.95 * PERIOD_NS[domain] && period < 1.05 * PERIOD_NS[domain]) begin
        return domain;
      end
    end
    return -1;
  endfunction

endpackage
