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

# Every input gets a buffer next to its pin, and so does every output that
# logic drives, because sign-off wants a buffer at each port that switches.
# Most outputs end in a repair buffer already. A clock port gets a strong
# buffer, since it adds to the insertion delay, and the tester clock port
# starts its own tree. The buffers and the data port nets are held, so that
# no later repair joins logic to a pin. Setup repair once removed the hold
# buffer that stood alone on fetch_ready and left the pin driving logic.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set test_ports  [list $::env(TEST_CLOCK_PORT) $::env(TEST_MODE_PORT) $::env(TEST_ENABLE_PORT)]

proc drives_logic {port} {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"] {
    if {![get_property [get_cells -of_objects $pin] is_buffer]} {
      return 1
    }
  }
  return 0
}

set port_buffers {}
set port_nets    {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name eq $::env(TEST_CLOCK_PORT)} {
    continue
  }
  if {[get_property $port direction] eq "output" && ![drives_logic $port]} {
    lappend port_nets [get_nets -of_objects $port]
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set cell $::env(PORT_BUFFER)
  if {$name in $clock_ports} {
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
  if {$name ni [concat $clock_ports $test_ports]} {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_buffers
set_dont_touch $port_nets
puts "global_route_repair: [llength $port_buffers] ports buffered, [llength $port_nets] port nets held"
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
