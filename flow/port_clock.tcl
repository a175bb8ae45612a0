# ============================================================================
# port_clock.tcl    Clock delay for early port registers after routing
# ============================================================================

# Port delays count from the mean clock arrival at the registers, so a port
# register must sit near that mean (Specification, section 9.4). A leaf of
# the tree that reaches port registers too early gets one buffer in front of
# their clock pins. Late port registers cannot be moved by a buffer and are
# only reported.

# Clock pins of registers that a data input reaches, or that reach an output.
# Clock, reset and test control ports are left out.
proc port_register_clock_pins {} {
  set skipped [list core_clk tx_clk cfg_clk scan_clk core_rst_n tx_rst_n cfg_rst_n \
    $::env(TEST_MODE_PORT) $::env(TEST_ENABLE_PORT)]
  set inputs [lmap port [get_ports -filter "direction==input"] {
    expr {[get_name $port] in $skipped ? [continue] : $port}
  }]

  set pins [dict create]
  foreach end [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach start [get_fanin -to [get_ports -filter "direction==output"] -startpoints_only -flat -trace_arcs enabled] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      dict set pins [get_full_name $start] $start
    }
  }
  return [dict values $pins]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Offset of each port register's clock arrival from its clock's mean
# register arrival at the slow corner. The late derate of the constraints
# counts, so the offsets read about 5% larger than in the clock tree check.
proc port_clock_offsets {clock} {
  set registers [get_pins -hierarchical -filter "is_register_clock==1"]
  set arrivals {}
  foreach pin $registers {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [mean_of $arrivals]

  set offsets {}
  foreach pin [port_register_clock_pins] {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend offsets [list [expr {[get_property $pin arrival_max_rise] - $mean}] $pin]
    }
  }
  return [list $mean [lsort -real -index 0 $offsets]]
}

proc report_port_clocks {report title clock limit} {
  lassign [port_clock_offsets $clock] mean offsets
  set earliest [lindex $offsets 0]
  set latest   [lindex $offsets end]
  puts $report [format "%s: %s mean %.1f ps, %d port registers, earliest %+.1f ps (%s), latest %+.1f ps (%s), bar %.1f ps" \
    $title $clock $mean [llength $offsets] [lindex $earliest 0] [get_full_name [lindex $earliest 1]] \
    [lindex $latest 0] [get_full_name [lindex $latest 1]] $limit]
  return $offsets
}

# Buffers the clock pins of port registers that arrive more than limit ps
# before the mean, one buffer for each leaf net, then places and routes the
# new cells. Returns the number of buffers.
proc delay_early_port_clocks {report clock limit buffer_cell} {
  set offsets [report_port_clocks $report "before" $clock $limit]

  set leaves [dict create]
  foreach item $offsets {
    lassign $item offset pin
    if {$offset >= -$limit} {
      break
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  if {[dict size $leaves] == 0} {
    return 0
  }

  # Routed cells are locked, so that only the new buffers move
  set block [ord::get_db_block]
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }

  global_route -start_incremental
  set count 0
  foreach net [dict keys $leaves] {
    set pins [dict get $leaves $net]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
      -buffer_name port_clock_buffer -net_name port_clock_net]
    puts $report [format "  %s on %s before %s" [get_full_name $buffer] $net [join $pins " "]]
    incr count
  }
  detailed_placement
  global_route -end_incremental

  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
  return $count
}
