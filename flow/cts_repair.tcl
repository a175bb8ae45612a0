# ============================================================================
# cts_repair.tcl    Tester clock tree, SRAM taps and timing repair
# ============================================================================

set report [open $::env(REPORTS_DIR)/cts_repair.rpt w]
source $::env(FLOW_DIR)/cts_scan_tree.tcl
source $::env(FLOW_DIR)/cts_taps.tcl

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port delays count from the register nearest the mean arrival, which is
# known only now and is chosen when the constraints are read, so they are
# read again once the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC_FILE)

report_timing_summary $report "before repair"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_timing_summary $report "after setup repair"

# ----------------------------------------------------------------------------
# Hold repair in both modes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/repair_modes.tcl
repair_hold_modes $report -placement

report_tree_arrivals $report "tree after repair"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_hold_paths.rpt
