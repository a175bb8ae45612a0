# ============================================================================
# cts_report.tcl    Tree arrivals and slack summaries
# ============================================================================

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Rising arrival at every register clock pin, by clock
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] $arrival
    }
  }
  return $arrivals
}

# Spread of the register and macro clock arrivals of each clock
proc report_tree_arrivals {report title} {
  set macros [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend macros [get_name $clock] $arrival
    }
  }
  puts $report "$title"
  puts $report [format "  %-9s %6s %6s %9s %9s %9s %9s %9s" clock sinks macros earliest latest skew mean advance]
  dict for {clock arrivals} [register_arrivals] {
    set all $arrivals
    set advance "-"
    if {[dict exists $macros $clock]} {
      set all [concat $all [dict get $macros $clock]]
      set advance [format "%.1f" [expr {[mean $arrivals] - [mean [dict get $macros $clock]]}]]
    }
    set earliest [tcl::mathfunc::min {*}$all]
    set latest   [tcl::mathfunc::max {*}$all]
    set line [format "  %-9s %6d %6d %9.1f %9.1f %9.1f %9.1f %9s" $clock [llength $all] \
      [expr {[llength $all] - [llength $arrivals]}] $earliest $latest [expr {$latest - $earliest}] \
      [mean $arrivals] $advance]
    puts $report $line
    puts "cts: $title: $line"
  }
}

# Setup and hold at each corner, and the hold cells so far
proc report_timing_summary {report title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* [$master getName]] || [regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  puts $report "$title"
  foreach {name value} [list \
      setup_wns_slow_ps [worst_slack -max -corner slow] \
      setup_tns_slow_ps [total_negative_slack -max -corner slow] \
      hold_wns_slow_ps  [worst_slack -min -corner slow] \
      hold_wns_fast_ps  [worst_slack -min -corner fast] \
      hold_tns_fast_ps  [total_negative_slack -min -corner fast] \
      hold_cells        $hold_cells \
      hold_cell_um2     $hold_area \
      cell_um2          $cell_area \
      hold_cell_pct     [expr {100.0 * $hold_area / $cell_area}]] {
    set line [format "  %-20s %12.1f" $name $value]
    puts $report $line
    puts "cts: $title: $line"
  }
}
