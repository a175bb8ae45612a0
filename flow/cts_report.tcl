# ============================================================================
# cts_report.tcl    Tree arrivals and slack summaries
# ============================================================================

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

# Rising arrival at every register clock pin, by clock. The late arrival is
# that of the slow corner, and the early one, without derates, that of the
# fast corner.
proc register_arrivals {{property arrival_max_rise}} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set arrival [get_property $pin $property]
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
proc report_tree_arrivals {report title {property arrival_max_rise}} {
  set macros [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend macros [get_name $clock] $arrival
    }
  }
  puts $report "$title"
  puts $report [format "  %-9s %6s %6s %9s %9s %9s %9s %9s" clock sinks macros earliest latest skew mean advance]
  dict for {clock arrivals} [register_arrivals $property] {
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

# Ends that miss hold at each corner, by kind: register data or scan input,
# from a register or a port, macro inputs and output ports
proc report_hold_ends {report title} {
  puts $report "$title"
  puts $report [format "  %-6s %-22s %7s %10s %10s" corner kind ends worst_ps total_ps]
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set counts [dict create]
    set worst  [dict create]
    set total  [dict create]
    foreach path $paths {
      set pin   [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[get_property $pin is_port]} {
        set kind "output port"
      } else {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match fake* [get_property $cell ref_name]]} {
          set kind "macro input"
        } elseif {[get_property $cell is_clock_gate]} {
          set kind "clock gate"
        } else {
          set kind "register [get_property $pin lib_pin_name]"
        }
        set kind "$kind[expr {[get_property [get_property $path startpoint] is_port] ? " from port" : ""}]"
      }
      dict incr counts $kind
      dict set worst $kind [expr {[dict exists $worst $kind] ? min([dict get $worst $kind], $slack) : $slack}]
      dict set total $kind [expr {[dict exists $total $kind] ? [dict get $total $kind] + $slack : $slack}]
    }
    dict for {kind count} $counts {
      puts $report [format "  %-6s %-22s %7d %10.1f %10.1f" $corner $kind $count [dict get $worst $kind] [dict get $total $kind]]
    }
  }
}
