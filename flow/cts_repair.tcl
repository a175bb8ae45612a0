# ============================================================================
# cts_repair.tcl    SRAM clock taps, timing repair after the tree
# ============================================================================

set report [open $::env(REPORTS_DIR)/cts_repair.rpt w]
source $::env(FLOW_DIR)/cts_taps.tcl

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean register arrival, which is known only
# now, so the functional constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

report_timing_summary $report "before repair"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_timing_summary $report "after setup repair"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# HB1xp67 is the hold cell. It is barred everywhere else, so that setup
# repair never uses a delay cell as a buffer.
unset_dont_use $::env(HOLD_CELL)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(HOLD_CELL)

detailed_placement
estimate_parasitics -placement

report_timing_summary $report "after hold repair"
report_tree_arrivals $report "tree after repair"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_hold_paths.rpt
