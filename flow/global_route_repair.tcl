# ============================================================================
# global_route_repair.tcl    Repair on global routes in both modes
# ============================================================================

source $::env(FLOW_DIR)/repair_modes.tcl

set report [open $::env(REPORTS_DIR)/global_route_repair.rpt w]
set ::clock_tree_built 1
estimate_parasitics -global_routing
report_timing_summary $report "global routes, before repair"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input that still meets logic, and every output that logic drives,
# gets a buffer next to its pin, because sign-off wants a buffer at each
# port that switches. Most data inputs start with a hold cell already, and
# most outputs end in a repair buffer. A clock port gets a strong buffer,
# since it adds to the insertion delay, and the tester clock port starts its
# own tree. The buffers are held, so that later repairs keep them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]

proc meets_logic {port} {
  set net [get_nets -of_objects $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_pins -of_objects $net -filter "direction==input"]
  } else {
    set pins [get_pins -of_objects $net -filter "direction==output"]
  }
  foreach pin $pins {
    if {![get_property [get_cells -of_objects $pin] is_buffer]} {
      return 1
    }
  }
  return 0
}

set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] eq $::env(TEST_CLOCK_PORT) || ![meets_logic $port]} {
    continue
  }
  set box [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set cell $::env(PORT_BUFFER)
  if {[get_name $port] in $clock_ports} {
    set cell $::env(CLOCK_PORT_BUFFER)
  }
  if {[get_property $port direction] eq "input"} {
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $cell -location $location \
      -buffer_name port_buffer -net_name port_buffer]
  } else {
    set buffer [insert_buffer -load_pins [list $port] -buffer_cell $cell -location $location \
      -buffer_name port_buffer -net_name port_buffer]
  }
  lappend port_buffers $buffer
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "global_route_repair: [llength $port_buffers] ports buffered"

# The port nets are held as well. Repair on the global routes once removed
# the buffer that stood alone on fetch_ready and joined its logic to the pin.
set test_ports [list $::env(TEST_CLOCK_PORT) $::env(TEST_MODE_PORT) $::env(TEST_ENABLE_PORT)]
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] ni [concat $clock_ports $test_ports]} {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_nets
place_repairs -global_routing

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------

repair_design
place_repairs -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
place_repairs -global_routing
report_timing_summary $report "after setup repair"

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

repair_hold_modes $report -global_routing

report_tree_arrivals $report "tree on global routes"
close $report
