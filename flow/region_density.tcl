# ============================================================================
# region_density.tcl    Standard-cell density in each floorplan region
# ============================================================================

source $::env(FLOW_DIR)/layout_plan.tcl

# Density is the area of the standard cells whose centre lies in a region,
# taps included, over the area of the rows inside it.
proc report_region_density {plan_regions file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  dict for {region list} $plan_regions {
    foreach box $list {
      lappend boxes $region [lmap value $box {expr {round($value * $dbu)}}]
    }
  }

  set cell_area [dict create]
  set row_area  [dict create]
  dict for {region list} $plan_regions {
    dict set cell_area $region 0.0
    dict set row_area $region 0.0
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {region box} $boxes {
      lassign $box x0 y0 x1 y1
      set width  [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        dict set row_area $region [expr {[dict get $row_area $region] + double($width) * $height}]
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {region box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
        break
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-14s %12s %12s %8s" region cells_um2 rows_um2 density]
  dict for {region list} $plan_regions {
    set cells [expr {[dict get $cell_area $region] / $dbu / $dbu}]
    set rows  [expr {[dict get $row_area $region] / $dbu / $dbu}]
    set line [format "%-14s %12.1f %12.1f %7.1f%%" $region $cells $rows \
      [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
    puts $out $line
    puts "region_density: $line"
  }
  close $out
}
