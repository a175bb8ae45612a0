# ============================================================================
# clock_tree_check.tcl    Clock skew, insertion and macro advance per corner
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
set failures 0
foreach name [dict keys $sinks] {
  lassign [dict get $sinks $name] pin is_macro
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "FAIL  $name has no clock arrival"
    incr failures
    continue
  }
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

if {$failures > 0} {
  puts "clock_tree_check $corner: $failures failures"
  exit 1
}
puts "clock_tree_check $corner: met"
