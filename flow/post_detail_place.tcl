# ============================================================================
# post_detail_place.tcl    Setup repair and placement figures at SS
# ============================================================================

source $::env(FLOW_DIR)/region_density.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/placement.rpt w]

proc report_line {report name value} {
  puts $report [format "%-28s %12.1f" $name $value]
  puts [format "placement: %-28s %12.1f" $name $value]
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

report_line $report "placed_wns_slow_ps" [worst_slack -max -corner slow]
report_line $report "placed_tns_slow_ps" [total_negative_slack -max -corner slow]

# Only setup is repaired here. Hold waits for the clock tree, because hold
# cells added under ideal clocks would spend the hold budget on paths that
# the tree changes.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement

report_line $report "wns_slow_ps" [worst_slack -max -corner slow]
report_line $report "tns_slow_ps" [total_negative_slack -max -corner slow]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

report_line $report "core_um2" $core_area
report_line $report "cell_um2" $cell_area
report_line $report "tap_um2" $tap_area
report_line $report "macro_um2" $macro_area
report_line $report "utilization_pct" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
report_line $report "cells" $cells
report_line $report "slvt_pct" [expr {100.0 * $slvt_cells / $cells}]
close $report

report_region_density $plan_regions $::env(REPORTS_DIR)/region_density_detail.rpt

report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/placement_paths.rpt
