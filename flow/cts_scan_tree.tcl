# ============================================================================
# cts_scan_tree.tcl    Tester clock tree balanced through the clock muxes
# ============================================================================

# The muxes stand at their own ports, far apart, and the three trees differ
# in latency, so the tester clock would reach the domains at different times
# in shift mode. Its own tree, built with the functional trees held, evens
# out the register arrivals through the three muxes.

source $::env(FLOW_DIR)/cts_report.tcl

# ----------------------------------------------------------------------------
# Functional trees held
# ----------------------------------------------------------------------------

set held_nets  {}
set held_cells {}
dict for {clock mux} $::clock_muxes {
  set queue [list [get_nets -of_objects [get_pins -of_objects [get_cells $mux] -filter "direction==output"]]]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend held_nets $net
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
        lappend held_cells $cell
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
}
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "cts_scan_tree: [llength $held_nets] nets and [llength $held_cells] cells of the functional trees held"

# ----------------------------------------------------------------------------
# Tester clock tree
# ----------------------------------------------------------------------------

# The shift clocking is set up in place of a second constraint mode: the
# muxes select the tester clock and it is made a clock. The functional
# clocks then reach no register.
set test_port [get_ports $::env(TEST_CLOCK_PORT)]
set mode_port [get_ports $::env(TEST_MODE_PORT)]
unset_case_analysis $test_port
set_case_analysis 1 $mode_port
create_clock -name $::env(TEST_CLOCK_PORT) -period 10000 $test_port
set_propagated_clock [get_clocks $::env(TEST_CLOCK_PORT)]
estimate_parasitics -placement
report_tree_arrivals $report "shift, before the tester clock tree"

clock_tree_synthesis -clk_nets [get_nets -of_objects $test_port] {*}$::env(CTS_ARGS)
estimate_parasitics -placement
report_tree_arrivals $report "shift, with the tester clock tree"

# The tester clock tree is held too, so that later repairs in functional
# mode, where its net is constant, leave it as built.
set scan_nets {}
set scan_cells {}
set queue [list [get_nets -of_objects $test_port]]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend scan_nets $net
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer]} {
      lappend scan_cells $cell
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
}
set_dont_touch $scan_nets
if {[llength $scan_cells] > 0} {
  set_dont_touch $scan_cells
}
puts "cts_scan_tree: [llength $scan_cells] buffers on $::env(TEST_CLOCK_PORT)"

delete_clock [get_clocks $::env(TEST_CLOCK_PORT)]
set_case_analysis 0 $mode_port
set_case_analysis 0 $test_port

# ----------------------------------------------------------------------------
# Functional trees released
# ----------------------------------------------------------------------------

unset_dont_touch $held_nets
unset_dont_touch $held_cells
estimate_parasitics -placement
