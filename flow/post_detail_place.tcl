# ============================================================================
# post_detail_place.tcl    Placement figures at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/region_density.tcl
report_region_density $plan_regions $::env(REPORTS_DIR)/region_density_detail.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/placement.rpt w]
puts $report [format "%-28s %12.1f" "core_um2" $core_area]
puts $report [format "%-28s %12.1f" "cell_um2" $cell_area]
puts $report [format "%-28s %12.1f" "tap_um2" $tap_area]
puts $report [format "%-28s %12.1f" "macro_um2" $macro_area]
puts $report [format "%-28s %12.1f" "utilization_pct" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12.1f" "wns_slow_ps" [worst_slack -max -corner slow]]
puts $report [format "%-28s %12.1f" "tns_slow_ps" [total_negative_slack -max -corner slow]]
close $report

report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/placement_paths.rpt
