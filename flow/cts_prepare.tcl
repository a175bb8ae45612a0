# ============================================================================
# cts_prepare.tcl    Clock wire estimate and SRAM clock pins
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
# tester clock takes the long wire instead.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set box  [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  foreach cell [get_cells -of_objects $loads] {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation $x $y
    puts "cts_prepare: [$inst getName] moved next to [get_name $port]"
  }
}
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
