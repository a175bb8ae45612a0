# ============================================================================
# closure_stage.tcl    Routed timing closure in a fresh session, laypnr
# ============================================================================

# Runs on the routed and repaired database before the fill cells. The routed
# repair's own session can read setup tens of ps better than a fresh session
# on the same database and the final report (run record reset_mends), so this
# stage loads the database afresh, extracts it and reads the constraints on
# those wires. It buffers the clocks of port registers that arrive far ahead
# of their clock's mean, and repairs only what is still short.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/cts_report.tcl
source $::env(FLOW_DIR)/shift_constraints.tcl
source $::env(FLOW_DIR)/port_clock.tcl

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set timing_args  [list -for_timing {*}$extract_args]
set hold_args    [list {*}$::env(HOLD_TOOL_ARGS)]
set report [open $::env(REPORTS_DIR)/closure.rpt w]

proc short_of {setup_margin hold_margin} {
  expr {[worst_slack -max -corner slow] < $setup_margin || [worst_slack -min -corner fast] < $hold_margin}
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics {*}$timing_args
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
report_timing_summary $report "closure, functional, before"

# Port registers far ahead of their clock's mean arrival
set port_buffers 0
foreach clock {core_clk tx_clk cfg_clk} {
  incr port_buffers [delay_early_port_clocks $report $clock $::env(PORT_CLOCK_LIMIT) $::env(PORT_CLOCK_BUFFER)]
}
if {$port_buffers > 0} {
  extract_parasitics {*}$timing_args
  foreach clock {core_clk tx_clk cfg_clk} {
    report_port_clocks $report "after" $clock $::env(PORT_CLOCK_LIMIT)
  }
  report_timing_summary $report "closure, functional, after port clocks"
}

unset_dont_use $::env(HOLD_CELLS)
if {[short_of $::env(CLOSURE_SETUP_MARGIN) 0]} {
  repair_routed_timing -setup_margin $::env(CLOSURE_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args $extract_args -hold_args $hold_args
  extract_parasitics {*}$timing_args
  report_timing_summary $report "closure, functional, after repair"
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

read_shift_constraints
report_timing_summary $report "closure, shift, before"
if {[short_of 0 0]} {
  repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
    -extract_args $extract_args -hold_args $hold_args
  extract_parasitics {*}$timing_args
  report_timing_summary $report "closure, shift, after repair"
}
set_dont_use $::env(HOLD_CELLS)
close $report

# The final report times both modes again on the finished layout, the shift
# repair's cells included
write_db $::env(RESULTS_DIR)/5_2_route.odb
