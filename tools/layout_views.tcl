# ============================================================================
# layout_views.tcl    DEF and netlist of a saved layout stage
# ============================================================================

read_db $::env(LAYOUT_ODB)

write_def $::env(LAYOUT_DEF)

# Taps, fill and decaps have no signal pins and no function
if {[info exists ::env(LAYOUT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
}
