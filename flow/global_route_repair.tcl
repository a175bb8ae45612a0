# ============================================================================
# global_route_repair.tcl    Repair on global routes in both modes
# ============================================================================

source $::env(FLOW_DIR)/repair_modes.tcl

set report [open $::env(REPORTS_DIR)/global_route_repair.rpt w]
set ::clock_tree_built 1
estimate_parasitics -global_routing
report_timing_summary $report "global routes, before repair"

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Every input that still meets logic gets a buffer next to its pin, the
# clocks and the test controls included, because sign-off wants a buffer at
# each port that switches. Most data inputs start with a hold cell already.
# A clock port gets a strong buffer, since it adds to the insertion delay.
# The tester clock port starts its own tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set port_buffers 0
foreach port [all_inputs] {
  if {[get_name $port] eq $::env(TEST_CLOCK_PORT)} {
    continue
  }
  set net [get_nets -of_objects $port]
  set logic 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {![get_property [get_cells -of_objects $load] is_buffer]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set cell $::env(PORT_BUFFER)
  if {[get_name $port] in $clock_ports} {
    set cell $::env(CLOCK_PORT_BUFFER)
  }
  insert_buffer -net $net -buffer_cell $cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "global_route_repair: $port_buffers input ports buffered"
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
