# ============================================================================
# route_repair.tcl    Routed timing repair in both modes, laypnr
# ============================================================================

# Runs after detailed routing. repair_routed_timing repairs on extracted
# parasitics, routes the changes and extracts again, first with the
# functional constraints and then with the shift constraints in their place.

source $::env(FLOW_DIR)/cts_report.tcl

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set hold_args    [list {*}$::env(HOLD_TOOL_ARGS)]
set report [open $::env(REPORTS_DIR)/route_repair.rpt w]

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
extract_parasitics {*}$extract_args
report_timing_summary $report "routed, functional, before repair"

unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args -hold_args $hold_args
report_timing_summary $report "routed, functional, after repair"

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

delete_clock [all_clocks]
unset_case_analysis [get_ports $::env(TEST_CLOCK_PORT)]
read_sdc $::env(SHIFT_SDC_FILE)
extract_parasitics {*}$extract_args
report_timing_summary $report "routed, shift, before repair"
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args $extract_args -hold_args $hold_args
report_timing_summary $report "routed, shift, after repair"
set_dont_use $::env(HOLD_CELLS)
close $report
