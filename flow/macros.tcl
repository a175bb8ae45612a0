# ============================================================================
# macros.tcl    Macro placement from the data flow
# ============================================================================

source $::env(FLOW_DIR)/layout_plan.tcl

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "macros: [llength $found] instances of $master_name, expected $count"
  }
  return $found
}

# Location is the lower-left corner of the placed outline
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Frame buffer
# ----------------------------------------------------------------------------

# Slice s is pair s from the west; bank 0 is mirrored so that both banks
# face the channel between them.
foreach inst [macros_of fakeram_256x128 8] {
  if {![regexp {gen_bank\D*(\d+)\D+gen_slice\D*(\d+)} [$inst getName] -> bank slice]} {
    utl::error FLW 912 "macros: no bank and slice in [$inst getName]"
  }
  set x [expr {$frame_x0 + $slice * $frame_pair_width}]
  if {$bank == 0} {
    put_macro $inst $x $frame_y0 MY
  } else {
    put_macro $inst [expr {$x + $frame_ram_width + $frame_channel}] $frame_y0 R0
  }
}

# ----------------------------------------------------------------------------
# Descriptor store
# ----------------------------------------------------------------------------

foreach inst [macros_of fakeram_256x64 2] {
  if {[string match *ram_high* [$inst getName]]} {
    put_macro $inst $store_x0 $store_high_y0 MY
  } else {
    put_macro $inst $store_x0 $store_low_y0 MY
  }
}

# ----------------------------------------------------------------------------
# Line FIFO
# ----------------------------------------------------------------------------

# Even columns are mirrored and odd ones not, so each pair shares a channel.
# Column 8, the control flags, faces west into a channel of its own.
foreach inst [macros_of fakeregfile_64x64 9] {
  if {![regexp {gen_ram\D*(\d+)} [$inst getName] -> column]} {
    utl::error FLW 913 "macros: no column in [$inst getName]"
  }
  set x [expr {$fifo_x0 + ($column / 2) * $fifo_pair_width}]
  if {$column == 8} {
    put_macro $inst [expr {$x + $fifo_channel}] $fifo_y0 R0
  } elseif {$column % 2 == 0} {
    put_macro $inst $x $fifo_y0 MY
  } else {
    put_macro $inst [expr {$x + $fifo_ram_width + $fifo_channel}] $fifo_y0 R0
  }
}
