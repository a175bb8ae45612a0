# ============================================================================
# outline.tcl    Core and die outline from the netlist area
# ============================================================================

source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area after the scan swap
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_exempt [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is twice as wide as it is tall, with the same margin on every side,
# so the core is wider than 2:1 by two margins. The core height comes in
# steps of 2.16 um, eight rows and an M4 track period.
set margin $::env(CORE_MARGIN)
if {[env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set core_width  [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
} else {
  set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(DIE_ASPECT_RATIO)
  set a [expr {1.0 / $aspect}]
  set b [expr {2.0 * $margin * (1.0 / $aspect - 1.0)}]
  set c [expr {-($cell_area + $macro_area) / $target}]
  set core_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_height [expr {round($core_height / 2.16) * 2.16}]
  set core_width  [expr {($core_height + 2.0 * $margin) / $aspect - 2.0 * $margin}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
  unset ::env(CORE_UTILIZATION)
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, die %s" $core_width $core_height $::env(DIE_AREA)]
puts [format "outline: cells %.1f um2 after scan swap, macros %.1f um2, utilization %.1f %%" \
  $cell_area $macro_area $utilization]
