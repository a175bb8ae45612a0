# ============================================================================
# hold_report.tcl    Hold paths and hold-cell classes of one corner
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform    [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set macros      {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "hold_report: ERROR $message"
  exit 1
}

set output_dir [setting HOLD_DIR ""]
if {$output_dir eq ""} {
  stop "HOLD_DIR names no output folder"
}
file mkdir $output_dir

set step       [setting HOLD_STEP report]
set layout_def [setting LAYOUT_DEF $project_dir/build/layout/results/asap7/celestine_tre/base/6_final.def]
set spef       [setting HOLD_SPEF $output_dir/parasitics.spef]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, which the flow's final report
# uses for every corner, so one extraction serves all three.
if {$step eq "extract"} {
  read_def $layout_def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # Instance names of the flat netlist hold the '/' that the parasitics file
  # declares as its divider, so the timer could not find them. The divider
  # is declared as '|' instead, which no name holds, in place, because both
  # lines are of one length.
  set stream [open $spef r+]
  set head [read $stream 4096]
  set at [string first "*DIVIDER /" $head]
  if {$at < 0} {
    stop "$spef declares no '/' divider"
  }
  seek $stream $at
  puts -nonewline $stream "*DIVIDER |"
  close $stream
  puts "hold_report: parasitics of $layout_def in $spef"
  exit 0
}
if {$step ne "report"} {
  stop "HOLD_STEP is $step, not extract or report"
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

set corner [setting HOLD_CORNER ""]
set mode   [setting HOLD_MODE ""]
if {$corner ni {SS TT FF}} {
  stop "HOLD_CORNER is '$corner', not SS, TT or FF"
}
if {$mode ni {func shift}} {
  stop "HOLD_MODE is '$mode', not func or shift"
}
set sdc [setting HOLD_SDC $project_dir/constraints/$mode.sdc]
foreach input [list $layout_def $spef $sdc] {
  if {![file readable $input]} {
    stop "$input is not readable"
  }
}

# Only this corner's views are loaded, so every delay is the corner's own
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set view [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $view] != 1} {
      stop "no single $family $vt view at $corner"
    }
    read_liberty $view
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $layout_def

# The parasitics are read with their own divider, and a file whose names the
# timer cannot match fails the session rather than timing bare pins.
set stream [open $spef r]
set head [read $stream 4096]
close $stream
if {![regexp -line {^\*DIVIDER (\S)} $head -> divider]} {
  stop "$spef declares no divider"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation count: $annotation"
}
set drivers [llength [[ord::get_db_block] getNets]]
puts "hold_report: $unannotated of about $drivers drivers without parasitics, $partial partly"
if {$partial > 0 || $unannotated > $drivers / 1000} {
  stop "$spef leaves $unannotated drivers without parasitics and $partial partly, which points to unmatched names"
}

set ::clock_tree_built 1
set started [clock milliseconds]
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
puts [format "hold_report: constraints read in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

set session ${corner}_$mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

# Each master is reduced to its pins' roles: check pins, clock pin, outputs
# launched by the clock, and the combinational arcs from input to output.
set masters [dict create]

proc master_view {master} {
  global masters
  set name [$master getName]
  if {[dict exists $masters $name]} {
    return [dict get $masters $name]
  }
  set view [dict create block [$master isBlock] checks {} clock "" launched {} arcs {} inputs 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      dict incr view inputs
    }
  }
  # A master without a timing view keeps no arcs, so the trace stops at it
  # as unknown
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "NULL" && $cell ne ""} {
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to   [[$arc_set to] name]
      set role [$arc_set role]
      switch -glob -- $role {
        setup - hold - recovery - removal {
          dict lappend view checks $to
          dict set view clock $from
        }
        "Reg Clk to Q" - "Latch En to Q" {
          dict lappend view launched $to
          dict set view clock $from
        }
        combinational - "tristate*" {
          dict lappend view arcs $to $from
        }
      }
    }
  }
  dict set masters $name $view
  return $view
}

# Names without the DEF escapes, as the target check reads them
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A register's tree is named by the clock mux that feeds it (u_core_clk_mux,
# u_tx_clk_mux, u_cfg_clk_mux). Buffers, inverters and clock gates between
# are passed through.
set tree_of_net [dict create]

proc net_tree {net} {
  global tree_of_net
  set id [$net getId]
  if {[dict exists $tree_of_net $id]} {
    return [dict get $tree_of_net $id]
  }
  dict set tree_of_net $id none
  set tree none
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^u_([a-z]+)_clk_mux/} [plain_name $inst] -> name]} {
      set tree $name
      break
    }
    set view [master_view [$inst getMaster]]
    set output [[$iterm getMTerm] getName]
    foreach {to from} [dict get $view arcs] {
      if {$to eq $output} {
        set input [$inst findITerm $from]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set tree [net_tree [$input getNet]]
        }
        break
      }
    }
  }
  dict set tree_of_net $id $tree
  return $tree
}

proc register_tree {inst view} {
  set clock [dict get $view clock]
  if {$clock eq ""} {
    return none
  }
  set iterm [$inst findITerm $clock]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  net_tree [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Path ends of a net
# ----------------------------------------------------------------------------

# Each net gets a summary of what it reaches: the kinds of endpoint or
# startpoint, their clock trees and one example. Summaries are kept per net,
# so each net is traced once however many hold cells share it.
#   endpoints   scan (scan input of a scan flip-flop), macro, port, register, unknown
#   startpoints macro, port, register, select, constant, unknown

# Aligner rotation selects, registered once per 64-bit slice
set select_registers {^u_aligner/[ab]_(select_1|half_1|quarter_2)\[}

proc merge {summary other} {
  dict set summary kinds [lsort -unique [concat [dict get $summary kinds] [dict get $other kinds]]]
  dict set summary trees [lsort -unique [concat [dict get $summary trees] [dict get $other trees]]]
  if {[dict get $summary example] eq "-"} {
    dict set summary example [dict get $other example]
  }
  return $summary
}

proc leaf {kind {tree ""} {example "-"}} {
  dict create kinds [list $kind] trees [expr {$tree eq "" ? {} : [list $tree]}] example $example
}

set fanout_of_net [dict create]
set fanin_of_net  [dict create]

proc net_fanout {net} {
  global fanout_of_net
  set id [$net getId]
  if {[dict exists $fanout_of_net $id]} {
    return [dict get $fanout_of_net $id]
  }
  dict set fanout_of_net $id [leaf unknown "" "loop at [plain_name $net]"]
  set summary [dict create kinds {} trees {} example -]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set summary [merge $summary [leaf port "" [plain_name $bterm]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set view [master_view [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    set example "[plain_name $inst]/$pin"
    if {$pin in [dict get $view checks]} {
      if {[dict get $view block]} {
        set summary [merge $summary [leaf macro "" $example]]
      } elseif {$pin eq "SI" && [llength [dict get $view launched]]} {
        set summary [merge $summary [leaf scan [register_tree $inst $view] $example]]
      } else {
        set summary [merge $summary [leaf register [register_tree $inst $view] $example]]
      }
      continue
    }
    set outputs {}
    foreach {to from} [dict get $view arcs] {
      if {$from eq $pin} {
        lappend outputs $to
      }
    }
    if {![llength $outputs]} {
      set summary [merge $summary [leaf unknown "" $example]]
    }
    foreach output [lsort -unique $outputs] {
      set next [$inst findITerm $output]
      if {[$next getNet] ne "NULL"} {
        set summary [merge $summary [net_fanout [$next getNet]]]
      }
    }
  }
  # An output that drives nothing, open or on a net without loads, such as
  # the unused sum or carry of a full adder, adds no endpoint. A cell whose
  # every path ends so stays untraced.
  if {![llength [dict get $summary kinds]]} {
    set summary [dict create kinds {} trees {} example "[plain_name $net], no load"]
  }
  dict set fanout_of_net $id $summary
  return $summary
}

proc net_fanin {net} {
  global fanin_of_net select_registers
  set id [$net getId]
  if {[dict exists $fanin_of_net $id]} {
    return [dict get $fanin_of_net $id]
  }
  dict set fanin_of_net $id [leaf unknown "" "loop at [plain_name $net]"]
  set summary [dict create kinds {} trees {} example -]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set summary [merge $summary [leaf port "" [plain_name $bterm]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set view [master_view [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    set name [plain_name $inst]
    if {$pin in [dict get $view launched]} {
      if {[dict get $view block]} {
        set summary [merge $summary [leaf macro "" $name/$pin]]
      } else {
        set tree [register_tree $inst $view]
        set summary [merge $summary [leaf register $tree $name/$pin]]
        if {[regexp $select_registers $name]} {
          set summary [merge $summary [leaf select $tree $name/$pin]]
        }
      }
      continue
    }
    set inputs {}
    foreach {to from} [dict get $view arcs] {
      if {$to eq $pin} {
        lappend inputs $from
      }
    }
    if {![llength $inputs]} {
      set kind [expr {[dict get $view inputs] == 0 ? "constant" : "unknown"}]
      set summary [merge $summary [leaf $kind "" $name/$pin]]
    }
    foreach input [lsort -unique $inputs] {
      set previous [$inst findITerm $input]
      if {[$previous getNet] eq "NULL"} {
        set summary [merge $summary [leaf unknown "" "$name/$input, open input"]]
      } else {
        set summary [merge $summary [net_fanin [$previous getNet]]]
      }
    }
  }
  if {![llength [dict get $summary kinds]]} {
    set summary [leaf unknown "" "[plain_name $net], no driver"]
  }
  dict set fanin_of_net $id $summary
  return $summary
}

# ----------------------------------------------------------------------------
# Hold and delay cells
# ----------------------------------------------------------------------------

# Hold cells are those that hold repair named hold<N>, and every HB cell.
# Standard-cell area leaves out macros, taps, fill and decaps. Both rules are
# those of the target check, so that the shares agree with it.
set started [clock milliseconds]
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name $inst]
  if {[regexp {(^|/)hold\d+$} $name]} {
    lappend hold_cells [list $inst repair $area]
  } elseif {[regexp {^HB\d} $master_name]} {
    lappend hold_cells [list $inst delay $area]
  }
}

set cell_list $output_dir/${session}_cells.tsv
set output_pins [dict create]
set stream [open $cell_list w]
puts $stream [join {cell master origin area_um2 output_pin end_kinds end_trees end_example start_kinds start_trees start_example} "\t"]
foreach entry $hold_cells {
  lassign $entry inst origin area
  set view [master_view [$inst getMaster]]
  set fanout [dict create kinds {} trees {} example -]
  set fanin  [dict create kinds {} trees {} example -]
  set output_pin -
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_pin [[$iterm getMTerm] getName]
      set fanout [merge $fanout [net_fanout [$iterm getNet]]]
    } elseif {[$iterm isInputSignal]} {
      set fanin [merge $fanin [net_fanin [$iterm getNet]]]
    }
  }
  dict set output_pins [plain_name $inst] $output_pin
  set fields [list [plain_name $inst] [[$inst getMaster] getName] $origin [format %.5f $area] $output_pin]
  foreach summary [list $fanout $fanin] {
    foreach key {kinds trees} {
      set value [join [dict get $summary $key] ,]
      lappend fields [expr {$value eq "" ? "-" : $value}]
    }
    lappend fields [string map {"\t" " "} [dict get $summary example]]
  }
  puts $stream [join $fields "\t"]
}
close $stream
puts [format "hold_report: %d hold cells traced through %d nets in %.1f s" [llength $hold_cells] \
  [expr {[dict size $fanout_of_net] + [dict size $fanin_of_net]}] [expr {([clock milliseconds] - $started) / 1000.0}]]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The class rules stand in hold_classes.py. It fails on a cell that could not
# be traced or that no rule takes, and so does this session.
set class_list $output_dir/${session}_classes.tsv
if {[catch {exec python3 $project_dir/scripts/hold_classes.py classify $cell_list $class_list} output]} {
  puts $output
  stop "hold cells of $session not classified"
}
puts $output

set classes [dict create]
set class_names {}
set stream [open $class_list r]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] == 2 && [lindex $fields 0] eq "class" && [lindex $fields 1] eq "cell"} {
    continue
  }
  if {[llength $fields] != 2 || ![regexp {^[a-z_]+$} [lindex $fields 0]]} {
    stop "$class_list line $line_number not understood: $line"
  }
  lassign $fields class cell
  if {![dict exists $output_pins $cell]} {
    stop "$class_list line $line_number names $cell, which is no hold cell"
  }
  if {$class ni $class_names} {
    lappend class_names $class
  }
  dict lappend classes $class $cell
}
close $stream
if {[tcl::mathop::+ 0 {*}[lmap {class cells} $classes {llength $cells}]] != [llength $hold_cells]} {
  stop "$class_list does not class each of the [llength $hold_cells] hold cells once"
}

# ----------------------------------------------------------------------------
# Worst hold paths and endpoints near zero
# ----------------------------------------------------------------------------

set started [clock milliseconds]
# The ten worst of each path group
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 \
  > $output_dir/${session}_hold_paths.rpt
puts [format "hold_report: worst hold paths in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# One path per endpoint and group. An endpoint in several groups is counted
# once, at its worst slack.
set near [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max 20.0] {
  set pin [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $near $pin] || $slack < [dict get $near $pin]} {
    dict set near $pin $slack
  }
}
set ends [lsort -real -stride 2 -index 1 $near]
set stream [open $output_dir/${session}_hold_ends.rpt w]
puts $stream [format "%-10s %s" slack_ps endpoint]
foreach {pin slack} $ends {
  puts $stream [format "%-10.2f %s" $slack $pin]
}
close $stream

set counts [dict create 0 0 10 0 20 0]
foreach {pin slack} $ends {
  foreach limit {0 10 20} {
    if {$slack < $limit} {
      dict incr counts $limit
    }
  }
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  stop "no hold path at $session"
}
set worst_slack [sta::time_sta_ui [$worst slack]]
set worst_end [get_full_name [$worst pin]]
puts [format "hold_report: %s worst hold %.2f ps at %s, endpoints below 0/10/20 ps %d/%d/%d, %.1f s" $session \
  $worst_slack $worst_end [dict get $counts 0] [dict get $counts 10] [dict get $counts 20] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

# ----------------------------------------------------------------------------
# Slack through each class
# ----------------------------------------------------------------------------

# The timer is asked once per class, through the output pins of all its
# cells, and the worst path found is written out in full. Setup is read at
# SS only, where it binds.
set report $output_dir/${session}_class_paths.rpt
set stream [open $report w]
close $stream

proc worst_through {class pins path_delay} {
  global report
  set path_end [lindex [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1 \
                          -sort_by_slack] 0]
  if {$path_end eq ""} {
    return [list - -]
  }
  set options {-format full_clock_expanded -digits 2}
  sta::parse_report_path_options report_checks options full 0
  with_output_to_variable text [list sta::report_path_ends [list $path_end]]
  set stream [open $report a]
  puts $stream "Class $class, [llength $pins] cells, worst [dict get {min hold max setup} $path_delay] path through them"
  puts $stream $text
  close $stream
  list [format %.2f [sta::time_sta_ui [$path_end slack]]] [get_full_name [$path_end pin]]
}

set class_figures {}
foreach class $class_names {
  set started [clock milliseconds]
  set names [lmap cell [dict get $classes $class] {string cat $cell / [dict get $output_pins $cell]}]
  set pins [get_pins $names]
  if {[llength $pins] != [llength $names]} {
    stop "class $class has [llength $names] cells, but the timer finds [llength $pins] of their pins"
  }
  set hold [worst_through $class $pins min]
  set setup [list - -]
  if {$corner eq "SS"} {
    set setup [worst_through $class $pins max]
  }
  lappend class_figures [list $class [llength $pins] {*}$hold {*}$setup]
  puts [format "hold_report: %s class %s, %d cells, hold %s, setup %s, %.1f s" $session $class [llength $pins] \
    [lindex $hold 0] [lindex $setup 0] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Session figures
# ----------------------------------------------------------------------------

# hold_classes.py reads this back for the summary, and fails on a line or
# section that it does not expect.
set hold_area [tcl::mathop::+ 0.0 {*}[lmap entry $hold_cells {lindex $entry 2}]]
set stream [open $output_dir/${session}.dump w]
puts $stream "session"
puts $stream "  corner $corner"
puts $stream "  mode $mode"
puts $stream "  layout $layout_def"
puts $stream "  parasitics $spef"
puts $stream "  constraints $sdc"
puts $stream "area"
puts $stream [format "  standard_cell_um2 %.4f" $cell_area]
puts $stream [format "  hold_cells %d" [llength $hold_cells]]
puts $stream [format "  hold_cell_um2 %.4f" $hold_area]
puts $stream "hold"
puts $stream [format "  worst_ps %.2f" $worst_slack]
puts $stream "  worst_endpoint $worst_end"
foreach limit {0 10 20} {
  puts $stream "  below_${limit}_ps [dict get $counts $limit]"
}
puts $stream "classes"
foreach figures $class_figures {
  puts $stream "  [join $figures { }]"
}
puts $stream "end"
close $stream
puts "hold_report: $session written to $output_dir"
