# ============================================================================
# repair_modes.tcl    Hold repair in functional and shift modes
# ============================================================================

source $::env(FLOW_DIR)/cts_report.tcl
source $::env(FLOW_DIR)/shift_constraints.tcl

# Places the cells that a repair added, and routes their nets again where
# global routes exist
proc place_repairs {estimate} {
  if {$estimate eq "-global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  } else {
    detailed_placement
  }
  estimate_parasitics $estimate
}

# Hold is repaired with the functional constraints, then with the shift
# constraints read in their place, and the functional constraints are read
# again at the end. The delay cells are the hold cells. They are barred
# everywhere else, so that setup repair never uses a delay cell as a buffer.
proc repair_hold_modes {report estimate} {
  set tool_args [expr {[info exists ::env(HOLD_TOOL_ARGS)] ? $::env(HOLD_TOOL_ARGS) : ""}]

  # Functional mode
  report_hold_ends $report "hold misses, functional mode"
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$tool_args
  place_repairs $estimate
  report_timing_summary $report "after functional hold repair"

  # Shift mode. Chain links are repaired in functional mode already, where
  # the scan input keeps its hold check, so this adds the paths between the
  # domains, those of the ports and the scan enable tree.
  read_shift_constraints
  estimate_parasitics $estimate
  report_hold_ends $report "hold misses, shift mode"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$tool_args
  place_repairs $estimate
  report_timing_summary $report "shift, after hold repair"
  set_dont_use $::env(HOLD_CELLS)

  # scan_mode is constant in both modes, so no repair sees its net, yet
  # sign-off holds it to the slew limit. The test controls are freed for one
  # repair of slew and capacitance.
  unset_case_analysis [get_ports [list $::env(TEST_MODE_PORT) $::env(TEST_ENABLE_PORT)]]
  repair_design
  place_repairs $estimate

  # The first named mode replaces the session's constraints, so the
  # functional constraints are read into a clean mode and the later stages
  # get them alone.
  set_mode func
  read_sdc $::env(FUNC_SDC_FILE)
  estimate_parasitics $estimate
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    place_repairs $estimate
  }
  report_timing_summary $report "after repair"
}
