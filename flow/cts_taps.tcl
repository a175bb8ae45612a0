# ============================================================================
# cts_taps.tcl    SRAM clock pins hung on the register tree
# ============================================================================

source $::env(FLOW_DIR)/cts_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The SRAM clock pins are aimed SRAM_CLOCK_ADVANCE ps ahead of the mean
# register arrival at SS. Each pin is driven by a pair of buffers of its own,
# because a macro clock pin loads its net with 25 fF and few ungated tree
# nets reach the macro channels at the right time. The buffers' size sets
# the last few ps.
set macro_advance   $::env(SRAM_CLOCK_ADVANCE)
set macro_tolerance 4.0
set tap_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}

estimate_parasitics -placement
report_tree_arrivals $report "tree before SRAM taps"

# ----------------------------------------------------------------------------
# Ungated tree nets
# ----------------------------------------------------------------------------

# Every net of a clock's tree that a buffer drives and only buffers lead to
# from the root, with the arrival and place of its driver. The root net is
# left out because the clock mux that drives it is weak, and nets behind
# clock gates because a macro must never be gated with a register bank.
proc ungated_tree_nets {root_net} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
      set location [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
      lappend nets [list [get_full_name $net] [get_property $driver arrival_max_rise] {*}$location]
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $nets
}

# Nets whose driver arrival lies between 35 and 110 ps before the aim, the
# nearest first, so that the tap buffers can make up the rest.
proc tap_candidates {nets aim x y dbu} {
  set found {}
  foreach entry $nets {
    lassign $entry net arrival net_x net_y
    if {[dict exists $::tap_uses $net] && [dict get $::tap_uses $net] >= $::tap_limit} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set early [expr {$aim - $arrival}]
    if {$early >= 35.0 && $early <= 110.0} {
      lappend found [list $net $distance]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Mean register arrival of each clock at SS, the aim of its macros
set aims [dict create]
dict for {clock arrivals} [register_arrivals] {
  dict set aims $clock [expr {[mean $arrivals] - $macro_advance}]
}

# The candidate nets of each tree are listed before any tap is added. Each
# net takes two taps while others are left, because seven taps on one leaf
# net made its registers the latest of the tree.
set ::tap_uses  [dict create]
set ::tap_limit 2
set tree_nets [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry pin_name root_name clock
  if {![dict exists $tree_nets $root_name]} {
    dict set tree_nets $root_name [ungated_tree_nets [get_nets $root_name]]
  }
}

# Each macro clock pin gets two buffers next to it. The four nearest
# candidate nets are tried, and on each every buffer size, until the pin
# arrives within the tolerance of its aim; otherwise the best try is kept.
set taps {}
foreach entry $::macro_clock_pins {
  lassign $entry pin_name root_name clock
  set pin   [get_pins $pin_name]
  set aim   [dict get $aims $clock]
  set iterm [$block findITerm $pin_name]
  set box   [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$macro xMax] + 3 * $dbu}]
  }
  set candidates [tap_candidates [dict get $tree_nets $root_name] $aim $x $y $dbu]
  if {[llength $candidates] == 0} {
    set ::tap_limit 1000
    set candidates [tap_candidates [dict get $tree_nets $root_name] $aim $x $y $dbu]
    set ::tap_limit 2
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 930 "cts_taps: no tree net can clock $pin_name"
  }

  set name [string map {/ _ . _ [ _ ] _} [get_full_name [get_cells -of_objects $pin]]]
  connect_pin [lindex $candidates 0] $pin
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set last [insert_buffer -buffer_cell [lindex $tap_buffers 0] -load_pins $pin -location $location \
    -buffer_name macro_clock_$name -net_name macro_clock_$name]
  set first [insert_buffer -buffer_cell [lindex $tap_buffers 0] -location $location \
    -load_pins [get_pins -of_objects $last -filter "direction==input"] \
    -buffer_name macro_clock_$name -net_name macro_clock_$name]
  set input [get_pins -of_objects $first -filter "direction==input"]

  set best {}
  set best_error 1e9
  foreach net [lrange $candidates 0 3] {
    set old [get_nets -of_objects $input]
    if {[get_full_name $old] ne $net} {
      disconnect_pin $old $input
      connect_pin [get_nets $net] $input
    }
    foreach cell $tap_buffers {
      replace_cell $first [get_lib_cells $cell]
      replace_cell $last [get_lib_cells $cell]
      estimate_parasitics -placement
      set error [expr {abs([get_property $pin arrival_max_rise] - $aim)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $cell]
      }
    }
    if {$best_error <= $macro_tolerance} {
      break
    }
  }

  lassign $best net cell
  set old [get_nets -of_objects $input]
  if {[get_full_name $old] ne $net} {
    disconnect_pin $old $input
    connect_pin [get_nets $net] $input
  }
  replace_cell $first [get_lib_cells $cell]
  replace_cell $last [get_lib_cells $cell]
  dict incr ::tap_uses $net
  lappend taps [list $pin_name $clock $first]
}
detailed_placement
estimate_parasitics -placement

# Aim and arrival of each SRAM clock pin
puts $report "SRAM clock pins"
puts $report [format "  %-58s %-9s %8s %8s %8s" pin clock aim arrival tap]
foreach tap $taps {
  lassign $tap pin_name clock buffer
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  set input [get_pins -of_objects [get_cells [get_name $buffer]] -filter "direction==input"]
  puts $report [format "  %-58s %-9s %8.1f %8.1f %8s" $pin_name $clock [dict get $aims $clock] $arrival \
    [get_full_name [get_nets -of_objects $input]]]
}
report_tree_arrivals $report "tree with SRAM taps"
