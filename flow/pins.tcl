# ============================================================================
# pins.tcl    Port placement by interface and edge
# ============================================================================

source $::env(FLOW_DIR)/layout_plan.tcl

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of one interface are spread evenly over their stretch of the edge, in
# the order given, and take the edge's two pin layers in turn.
proc pin_span {edge pins begin end} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge eq "top" || $edge eq "bottom"} {
    set layers $::env(PIN_LAYERS_V)
  } else {
    set layers $::env(PIN_LAYERS_H)
  }
  set step [expr {($end - $begin) / [llength $pins]}]
  set position [expr {$begin + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      top    { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      bottom { set location [list $position 0.0] }
      left   { set location [list 0.0 $position] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    set layer [lindex $layers 0]
    set layers [concat [lrange $layers 1 end] $layer]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ----------------------------------------------------------------------------
# North edge, core_clk interfaces
# ----------------------------------------------------------------------------

# Descriptors and fetch requests over the west column, clear of the store
# macros, and the core clock and reset where the west column meets the
# frame buffer.
set west_begin [expr {$store_x0 + $store_ram_width + 2.0}]
set west_end   [expr {$west_x1 - 6.0}]
set west_split [expr {$west_begin + 0.62 * ($west_end - $west_begin)}]

pin_span top [concat desc_valid desc_ready [bus_bits desc_data 0 127]] $west_begin $west_split
pin_span top [concat fetch_valid fetch_ready [bus_bits fetch_data 0 63]] $west_split $west_end
pin_span top {core_clk core_rst_n} $west_end $west_x1

# Frame words above the pair that stores their slice
for {set slice 0} {$slice < 4} {incr slice} {
  set begin [expr {$frame_x0 + $slice * $frame_pair_width}]
  set pins  [bus_bits frm_data [expr {128 * $slice}] [expr {128 * $slice + 127}]]
  if {$slice == 0} {
    set pins [concat frm_valid frm_ready $pins]
  }
  pin_span top $pins $begin [expr {$begin + $frame_pair_width}]
}

# ----------------------------------------------------------------------------
# South edge, tx_clk interfaces
# ----------------------------------------------------------------------------

# Each pair of line FIFO macros holds two bytes of the line word, and the
# control column sits alone at the east end.
for {set pair 0} {$pair < 4} {incr pair} {
  set begin [expr {$fifo_x0 + $pair * $fifo_pair_width}]
  set pins  [bus_bits line_data [expr {128 * $pair}] [expr {128 * $pair + 127}]]
  pin_span bottom $pins $begin [expr {$begin + $fifo_pair_width}]
}
set control_begin [expr {$fifo_x0 + 4 * $fifo_pair_width}]
pin_span bottom [bus_bits line_ctrl 0 63] $control_begin [expr {$control_begin + $fifo_channel + $fifo_ram_width}]
pin_span bottom {tx_clk tx_rst_n} [expr {$fifo_x0 - 4.0}] $fifo_x0

# ----------------------------------------------------------------------------
# West edge, cfg_clk register port
# ----------------------------------------------------------------------------

set cfg_pins [concat cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack \
  [bus_bits cfg_addr 0 15] [bus_bits cfg_wdata 0 31] [bus_bits cfg_rdata 0 31]]
pin_span left $cfg_pins [expr {$core_y0 + 1.0}] $corner_y1

# ----------------------------------------------------------------------------
# East edge, test
# ----------------------------------------------------------------------------

set scan_pins [concat scan_clk scan_mode scan_en]
for {set chain 0} {$chain < 32} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
pin_span right $scan_pins [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]
