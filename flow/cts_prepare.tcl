# ============================================================================
# cts_prepare.tcl    Clock muxes, wire estimate and SRAM clock pins
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wire parasitics
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M5 (19 ohm/um), so the tree builder is given M5 values.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock muxes at their ports
# ----------------------------------------------------------------------------

# Global placement pulls each clock mux towards the tester clock on the east
# edge, which put the core mux 150 um from its own port. Each mux is moved
# next to the port of its functional clock, where its tree starts, and the
# tester clock gets a tree of its own to the three muxes later
# (cts_scan_tree.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::clock_muxes [dict create]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set box  [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  foreach cell [get_cells -of_objects $loads] {
    [$block findInst [get_full_name $cell]] setLocation $x $y
    dict set ::clock_muxes [get_name $clock] [get_full_name $cell]
    puts "cts_prepare: [get_full_name $cell] moved next to [get_name $port]"

    # Gates that drive the mux alone, such as the inverted select, go along
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]
      if {[llength $loads] == 1} {
        [$block findInst [get_full_name [get_cells -of_objects $driver]]] setLocation $x $y
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tester clock net
# ----------------------------------------------------------------------------

# Buffers that placement put on the tester clock net lead to the old mux
# places, so they are removed.
set test_buffers {}
set queue [list [get_nets -of_objects [get_ports $::env(TEST_CLOCK_PORT)]]]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend test_buffers $cell
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
}
if {[llength $test_buffers] > 0} {
  remove_buffers $test_buffers
}
puts "cts_prepare: [llength $test_buffers] buffers removed from $::env(TEST_CLOCK_PORT)"

detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# apart from their registers. Their clock pins are taken off before the tree
# is built, and hung on the register tree afterwards by cts_repair.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set clocks [get_property $pin clocks]
    lappend ::macro_clock_pins [list [get_full_name $pin] [get_full_name $net] [get_name [lindex $clocks 0]]]
    disconnect_pin $net $pin
  }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"
