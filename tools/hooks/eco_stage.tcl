# ============================================================================
# eco_stage.tcl    Functional ECO on the routed database, laypnr
# ============================================================================

# Runs in the stock flow's environment (make run). Loads F6's routed
# database, builds the changed cones in (flow/eco_patch.tcl), places and
# routes only what changed, repairs timing on extracted parasitics in both
# modes, fills the rows again and writes the routed database of the ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
source $::env(FLOW_DIR)/cts_report.tcl
source $::env(FLOW_DIR)/shift_constraints.tcl

set extract_args [list -ext_model_file $::env(RCX_RULES)]
set timing_args  [list -for_timing {*}$extract_args]
set route_args   [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0]
set report [open $::env(REPORTS_DIR)/eco_stage.rpt w]

set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
extract_parasitics {*}$timing_args
report_timing_summary $report "F6, functional"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The first call opens the session that follows the edits. Cells that were
# in place before keep their places: only new cells move into the rows,
# taking filler room next to their pins.
follow_edits
foreach instance [[ord::get_db_block] getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED" && ![string match FILLER_* [$instance getName]]} {
    $instance setPlacementStatus FIRM
  }
}
source $::env(FLOW_DIR)/eco_patch.tcl
set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts $report "patch routed: $result"
report_timing_summary $report "patched, functional"

# ----------------------------------------------------------------------------
# Repair in both modes
# ----------------------------------------------------------------------------

# Repair may touch only the new cells and the nets that reach them, so that
# the rest of F6 stays as it was signed off.
set block [ord::get_db_block]
set free_nets [dict create]
foreach instance $added {
  foreach iterm [$instance getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach instance [$block getInsts] {
  if {[lsearch -exact $added $instance] < 0} {
    $instance setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

set hold_args [list {*}$::env(HOLD_TOOL_ARGS)]
unset_dont_use $::env(HOLD_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args -hold_args $hold_args -route_args $route_args
report_timing_summary $report "patched, functional, after repair"

read_shift_constraints
extract_parasitics {*}$timing_args
report_timing_summary $report "patched, shift"
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args $extract_args -hold_args $hold_args -route_args $route_args
report_timing_summary $report "patched, shift, after repair"
set_dont_use $::env(HOLD_CELLS)

foreach instance [$block getInsts] {
  $instance setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

foreach instance [[ord::get_db_block] getInsts] {
  if {[$instance getPlacementStatus] eq "FIRM"} {
    $instance setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set drc_count [finish_route]
puts $report "markers left after the last route: $drc_count"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
