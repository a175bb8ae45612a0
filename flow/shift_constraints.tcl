# ============================================================================
# shift_constraints.tcl    Shift mode constraints in place of functional
# ============================================================================

# Reading an SDC adds to the constraints loaded. The functional clocks go
# first, with the port delays and exceptions that name them, then the case
# analysis that the functional constraints put on the test ports, which
# would otherwise hold scan_en at 0 and hide its paths to the SE pins and
# the clock gates' test enables.
proc read_shift_constraints {} {
  set test_ports [list $::env(TEST_CLOCK_PORT) $::env(TEST_MODE_PORT) $::env(TEST_ENABLE_PORT)]
  delete_clock [all_clocks]
  unset_case_analysis [get_ports $test_ports]
  read_sdc $::env(SHIFT_SDC_FILE)

  set enable [get_ports $::env(TEST_ENABLE_PORT)]
  if {[llength [find_timing_paths -from $enable -path_delay min]] == 0} {
    error "shift constraints: no hold path from $::env(TEST_ENABLE_PORT)"
  }
}
