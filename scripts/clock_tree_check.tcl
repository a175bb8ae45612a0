# ============================================================================
# clock_tree_check.tcl    Clock tree figures of a layout at one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

set skew_limit 60.0
set insertion_limit [dict create core_clk 380.0 tx_clk 380.0]
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The cell views come first because the first library sets the time unit
foreach vt {LVT RVT SLVT} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc

# The tree is measured without the sign-off derates, which would count the
# on-chip variation margin as skew.
unset_timing_derate

# A routed layout is timed on its extracted wires, and an earlier stage on
# the placement estimate
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_tree_check: parasitics from $::env(SPEF)"
} elseif {[info exists ::env(EXTRACTED_SPEF)] && $::env(EXTRACTED_SPEF) ne ""} {
  # The timer sees extracted wires only once they are read back from a file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACTED_SPEF)
  read_spef $::env(EXTRACTED_SPEF)
  puts "clock_tree_check: parasitics extracted into $::env(EXTRACTED_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_tree_check: parasitics estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins, and every clock pin of the macros. The write clock of
# the two-clock macros has timing checks only, so it is no register clock.
set sinks [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  dict set sinks [get_full_name $pin] [list $pin 0]
}
foreach instance [get_cells -hierarchical -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] [list $pin 1]
    }
  }
}

# Arrival of the rising edge at each sink, by clock
set arrivals [dict create]
set arrival_at [dict create]
set failures 0
foreach name [dict keys $sinks] {
  lassign [dict get $sinks $name] pin is_macro
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "FAIL  $name has no clock arrival"
    incr failures
    continue
  }
  dict set arrival_at $name $arrival
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list $arrival $is_macro]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

puts [format "%-6s %-9s %6s %6s %9s %9s %9s %9s  %s" corner clock sinks macros earliest latest skew advance result]
foreach clock {core_clk tx_clk cfg_clk} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL  $clock reaches no sink"
    incr failures
    continue
  }
  set all       [lmap item [dict get $arrivals $clock] {lindex $item 0}]
  set registers [lmap item [dict get $arrivals $clock] {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
  set macro_pins [lmap item [dict get $arrivals $clock] {expr {[lindex $item 1] ? [lindex $item 0] : [continue]}}]

  set earliest [tcl::mathfunc::min {*}$all]
  set latest   [tcl::mathfunc::max {*}$all]
  set skew     [expr {$latest - $earliest}]

  # Advance of the macro clock pins ahead of the mean register arrival
  set advance "-"
  if {[llength $macro_pins] > 0} {
    set advance [format "%.1f" [expr {[mean $registers] - [mean $macro_pins]}]]
  }

  set misses {}
  if {$skew > $skew_limit} {
    lappend misses [format "skew above %.0f" $skew_limit]
  }
  if {[dict exists $insertion_limit $clock] && $latest > [dict get $insertion_limit $clock]} {
    lappend misses [format "insertion above %.0f" [dict get $insertion_limit $clock]]
  }
  set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
  incr failures [llength $misses]

  puts [format "%-6s %-9s %6d %6d %9.1f %9.1f %9.1f %9s  %s" $corner $clock [llength $all] \
    [llength $macro_pins] $earliest $latest $skew $advance $result]
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The slew bar holds at TT, and SS and FF are printed beside it
set slew_limit [dict create TT 60.0]
set listed_pins 10

set slews {}
foreach name [dict keys $arrival_at] {
  set pin [lindex [dict get $sinks $name] 0]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set clock [lindex [lmap clock $clocks {expr {$clock in {core_clk tx_clk cfg_clk} ? $clock : [continue]}}] 0]
  if {$clock eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew > 1e6} {
    puts "FAIL  $name has no slew"
    incr failures
    continue
  }
  lappend slews [list $slew $name $clock]
}
set slews [lsort -real -decreasing -index 0 $slews]

puts ""
puts [format "%-6s %-14s %-9s %6s %9s %9s  %-6s %s" corner figure clock pins worst bar result at]
if {[llength $slews] == 0} {
  puts "FAIL  no clock pin has a slew"
  incr failures
} else {
  lassign [lindex $slews 0] worst worst_name
  set bar "-"
  set result "-"
  if {[dict exists $slew_limit $corner]} {
    set limit [dict get $slew_limit $corner]
    set bar [format "%.1f" $limit]
    set result "pass"
    if {$worst > $limit} {
      set result "FAIL"
      incr failures
    }
  }
  puts [format "%-6s %-14s %-9s %6d %9.1f %9s  %-6s %s" $corner clock_pin_slew all [llength $slews] \
    $worst $bar $result $worst_name]
  if {[dict exists $slew_limit $corner]} {
    set above [lmap item $slews {expr {[lindex $item 0] > $limit ? $item : [continue]}}]
    foreach item [lrange $above 0 [expr {$listed_pins - 1}]] {
      lassign $item slew name clock
      puts [format "FAIL  %s (%s) clock pin slew %.1f ps above %.0f at %s" $name $clock $slew $limit $corner]
    }
    if {[llength $above] > $listed_pins} {
      puts [format "FAIL  %d more clock pins above %.0f at %s" [expr {[llength $above] - $listed_pins}] $limit $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# A register on a port path must lie within 5% of the period or 30 ps of the
# mean register arrival of its clock. Both bounds are applied, so the bar is
# the smaller one, 30 ps on all three clocks. The worst distance is printed,
# so that the larger bound (37, 64 and 250 ps) can be judged from it as well.
set port_share    0.05
set port_distance 30.0

# Clock and reset pins are left out. The resets are bounded without clock
# latency, and the test controls are constant in this mode.
set skipped_ports {core_clk tx_clk cfg_clk scan_clk core_rst_n tx_rst_n cfg_rst_n}
set data_inputs [lmap port [get_ports -filter "direction==input"] {
  expr {[get_name $port] in $skipped_ports ? [continue] : $port}
}]

set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
    dict set port_registers [get_full_name $clock_pin] input
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction==output"] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
    continue
  }
  set name [get_full_name $pin]
  dict set port_registers $name [expr {[dict exists $port_registers $name] ? "input and output" : "output"}]
}

foreach clock {core_clk tx_clk cfg_clk} {
  if {![dict exists $arrivals $clock]} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($port_share * $period, $port_distance)}]
  set registers [lmap item [dict get $arrivals $clock] {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
  set mean_arrival [mean $registers]

  set distances {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $arrival_at $name]} {
      continue
    }
    set pin [lindex [dict get $sinks $name] 0]
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set offset [expr {[dict get $arrival_at $name] - $mean_arrival}]
    lappend distances [list [expr {abs($offset)}] $offset [file dirname $name] [dict get $port_registers $name]]
  }
  set distances [lsort -real -decreasing -index 0 $distances]

  if {[llength $distances] == 0} {
    puts "FAIL  $clock has no register on a port path"
    incr failures
    continue
  }
  lassign [lindex $distances 0] worst offset worst_name
  set result "pass"
  if {$worst > $limit} {
    set result "FAIL"
    incr failures
  }
  puts [format "%-6s %-14s %-9s %6d %9.1f %9.1f  %-6s %s" $corner port_distance $clock [llength $distances] \
    $worst $limit $result $worst_name]

  set above [lmap item $distances {expr {[lindex $item 0] > $limit ? $item : [continue]}}]
  foreach item [lrange $above 0 [expr {$listed_pins - 1}]] {
    lassign $item distance offset name side
    puts [format "FAIL  %s (%s, %s) %+.1f ps from the mean arrival %.1f, above %.0f at %s" \
      $name $clock $side $offset $mean_arrival $limit $corner]
  }
  if {[llength $above] > $listed_pins} {
    puts [format "FAIL  %d more %s port registers above %.0f at %s" \
      [expr {[llength $above] - $listed_pins}] $clock $limit $corner]
  }
}

if {$failures > 0} {
  puts "clock_tree_check $corner: $failures failures"
  exit 1
}
puts "clock_tree_check $corner: met"
