# ============================================================================
# route_repair.tcl    Routed timing repair in both modes, laypnr
# ============================================================================

# Runs after detailed routing. repair_routed_timing repairs on extracted
# parasitics, routes the changes and extracts again, first with the
# functional constraints and then with the shift constraints in their place.
# The constraints are read after the extraction, because the port delays
# count from the register nearest the mean clock arrival, which is chosen
# when they are read. The repair leaves its working parasitics in the
# session, so the layout is extracted again for each report.

source $::env(FLOW_DIR)/cts_report.tcl
source $::env(FLOW_DIR)/shift_constraints.tcl

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set timing_args  [list -for_timing {*}$extract_args]
set hold_args    [list {*}$::env(HOLD_TOOL_ARGS)]
set report [open $::env(REPORTS_DIR)/route_repair.rpt w]

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics {*}$timing_args
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
report_timing_summary $report "routed, functional, before repair"

unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args -hold_args $hold_args
extract_parasitics {*}$timing_args
report_timing_summary $report "routed, functional, after repair"

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

read_shift_constraints
extract_parasitics {*}$timing_args
report_timing_summary $report "routed, shift, before repair"
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args $extract_args -hold_args $hold_args
extract_parasitics {*}$timing_args
report_timing_summary $report "routed, shift, after repair"
set_dont_use $::env(HOLD_CELLS)
close $report
