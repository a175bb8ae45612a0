# ============================================================================
# finish_report.tcl    Routed timing and trees from extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/cts_report.tcl
source $::env(FLOW_DIR)/shift_constraints.tcl

set report [open $::env(REPORTS_DIR)/final_timing.rpt w]
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The first named mode replaces the constraints that the stage loaded
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
report_timing_summary $report "routed, functional mode"
report_hold_ends $report "routed, functional mode hold misses"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_hold_paths.rpt

# The trees are measured without the derates, as the clock targets are
unset_timing_derate
report_tree_arrivals $report "routed tree, slow corner, no derates" arrival_max_rise
report_tree_arrivals $report "routed tree, fast corner, no derates" arrival_min_rise

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

read_shift_constraints
report_timing_summary $report "routed, shift mode"

# Scan enable tree to the SE pins and the clock gates' test enables
set enable [get_ports $::env(TEST_ENABLE_PORT)]
foreach corner {slow fast} {
  set slacks [lmap path [find_timing_paths -from $enable -path_delay min -corner $corner] {
    get_property $path slack
  }]
  puts $report [format "  %-20s %12.1f" scan_en_hold_${corner}_ps [tcl::mathfunc::min {*}$slacks]]
}
report_hold_ends $report "routed, shift mode hold misses"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_shift_hold_paths.rpt
close $report
