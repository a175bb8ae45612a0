# ============================================================================
# readback_views.tcl    Abstract and timing view in a top session
# ============================================================================

# Usage: openroad -exit readback_views.tcl with VIEW_DIR, CORNER, DIE,
# FUNC_SDC, CONFIG and WORK_DIR in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set corner   $::env(CORNER)
set work_dir $::env(WORK_DIR)
set design   celestine_tre
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "readback $::corner: FAIL, $message"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
read_lef $view_dir/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "readback $corner: FAIL, $view_dir/$design.lef has no macro $design"
  exit 1
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width   [expr {double([$master getWidth]) / $microns}]
set height  [expr {double([$master getHeight]) / $microns}]
puts [format "readback %s: abstract %s, class %s, %.3f x %.3f um" $corner $design [$master getType] $width $height]

lassign $::env(DIE) die_x0 die_y0 die_x1 die_y1
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
  fail [format "abstract size %.3f x %.3f um differs from the die %.3f x %.3f um" \
    $width $height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}
if {[$master getType] ne "BLOCK"} {
  fail "abstract class [$master getType], not BLOCK"
}

set lef_pins [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [$mterm getIoType]
  }
}
puts "readback $corner: abstract pins [dict size $lef_pins] signal, supplies [lsort $supply_pins]"
if {[llength $supply_pins] != 2} {
  fail "abstract has supply pins [lsort $supply_pins], not VDD and VSS"
}

# Netlist ports
set netlist_ports [dict create]
set netlist [open $view_dir/$design.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
         -> direction range msb lsb name]} {
    if {$range eq ""} {
      dict set netlist_ports $name [string toupper $direction]
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
}
close $netlist
if {[lsort [dict keys $netlist_ports]] ne [lsort [dict keys $lef_pins]]} {
  fail "abstract pins ([dict size $lef_pins]) differ from the netlist ports ([dict size $netlist_ports])"
}
dict for {name direction} $lef_pins {
  if {[dict exists $netlist_ports $name] && [dict get $netlist_ports $name] ne $direction} {
    fail "pin $name is $direction in the abstract and [dict get $netlist_ports $name] in the netlist"
  }
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

set liberty $view_dir/${design}_$corner.lib
read_liberty $liberty
set cell [get_lib_cells ${design}_$corner/$design]

# The view's conditions must be those of the platform's cells at the corner
proc conditions {path} {
  set file [open "|zcat -f $path"]
  set text [read $file 200000]
  catch {close $file}
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
  return [list $voltage $temperature]
}
set block_conditions [conditions $liberty]
set cell_conditions  [conditions [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]] 0]]
puts "readback $corner: view at [lindex $block_conditions 0] V, [lindex $block_conditions 1] C"
foreach found $block_conditions wanted $cell_conditions what {voltage temperature} {
  if {$found != $wanted} {
    fail "view $what $found differs from the platform's $corner cells ($wanted)"
  }
}

# Liberty pins against the abstract
set liberty_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_pins [get_full_name [$members next]]
    }
    $members finish
  } else {
    lappend liberty_pins [get_full_name $port]
  }
}
$iterator finish
if {[lsort $liberty_pins] ne [lsort [dict keys $lef_pins]]} {
  fail "view pins ([llength $liberty_pins]) differ from the abstract pins ([dict size $lef_pins])"
}

# Arcs by kind, and the clock of each pin
set roles [dict create]
set arcs_to [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  set from [$arc_set from]
  dict lappend arcs_to [get_full_name [$arc_set to]] \
    [list $role [expr {$from eq "NULL" ? "" : [get_full_name $from]}]]
}
dict for {role count} $roles {
  puts [format "readback %s: %5d arcs %s" $corner $count $role]
}

# Inputs that the functional constraints hold by case analysis, and the
# unread inputs that the sign-off configuration allows, carry no check
set untimed {}
set sdc [open $::env(FUNC_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]*)\}?\]} $line -> ports]} {
    lappend untimed {*}$ports
  }
}
close $sdc
set config [open $::env(CONFIG)]
set config_text [read $config]
close $config
foreach {-> names} [regexp -all -inline {what\s*=\s*"unread_input"\s*\n\s*names\s*=\s*\[([^\n]*)\]} $config_text] {
  foreach name [regexp -all -inline {"[^"]*"} $names] {
    lappend untimed [string trim $name {"}]
  }
}

set clocks {}
set unchecked {}
set related [dict create]
dict for {name direction} $lef_pins {
  set kinds {}
  set arcs [expr {[dict exists $arcs_to $name] ? [dict get $arcs_to $name] : {}}]
  foreach arc $arcs {
    lappend kinds [lindex $arc 0]
    if {[lindex $arc 0] in {setup {Reg Clk to Q}}} {
      dict lappend related $name [lindex $arc 1]
    }
  }
  if {"period" in $kinds} {
    lappend clocks $name
  } elseif {$direction eq "OUTPUT" && "Reg Clk to Q" ni $kinds} {
    fail "output $name has no clock-to-output arc"
  } elseif {$direction eq "INPUT" && ("setup" ni $kinds || "hold" ni $kinds)} {
    lappend unchecked $name
  }
}
puts "readback $corner: clock pins [lsort $clocks]"
puts "readback $corner: inputs without setup and hold checks [lsort $unchecked]"
if {[lsort $unchecked] ne [lsort $untimed]} {
  fail "inputs without checks differ from those held or unread in the constraints ([lsort $untimed])"
}

# ----------------------------------------------------------------------------
# Top session
# ----------------------------------------------------------------------------

# The top passes every signal pin of the abstract to a port of its own name
set buses [dict create]
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus direction [string tolower $direction]
    dict set buses $bus high [expr {max($bit, [expr {[dict exists $buses $bus high] ? [dict get $buses $bus high] : 0}])}]
  } else {
    dict set buses $name direction [string tolower $direction]
  }
}
set top [open $work_dir/handoff_top.v w]
puts $top "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  set range [expr {[dict exists $port high] ? "\[[dict get $port high]:0\] " : ""}]
  puts $top "  [dict get $port direction] $range$name;"
}
set connections {}
foreach name [dict keys $buses] {
  lappend connections ".$name\($name\)"
}
puts $top "  $design u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $work_dir/handoff_top.v
link_design handoff_top

# Clocks of the functional constraints, with zero budgets outside the block
set sdc [open $::env(FUNC_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set\s+\w+_period\s} $line] || [regexp {^\s*create_clock\s} $line]} {
    eval $line
  }
}
close $sdc
foreach port $untimed {
  if {[get_ports -quiet $port] ne ""} {
    set_case_analysis 0 [get_ports $port]
  }
}
# A reset input has checks against every clock that it reaches, so each
# gets its own delay and the clocks are asynchronous, as in the chip
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [lsort $clocks] {list -group $clock}]]
dict for {name related_clocks} $related {
  foreach clock [lsort -unique $related_clocks] {
    if {[dict get $lef_pins $name] eq "INPUT"} {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
}
set several {}
dict for {name related_clocks} $related {
  if {[llength [lsort -unique $related_clocks]] > 1} {
    lappend several "$name ([join [lsort -unique $related_clocks] {, }])"
  }
}
puts "readback $corner: pins checked against several clocks: [join $several {; }]"

# The reset inputs are asynchronous, and the block's own constraints exempt
# them from hold. The model writer leaves that exception out of the view.
set sdc [open $::env(FUNC_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+(\w+)\]} $line -> port]} {
    set_false_path -hold -from [get_ports $port]
  }
}
close $sdc

set report $work_dir/readback_$corner.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report
report_check_types -min_period -min_pulse_width -verbose >> $report
report_check_types -max_delay -min_delay -violators >> $report

# The timer's own figures are in seconds
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "readback %s: worst setup slack %.1f ps, worst hold slack %.1f ps, with zero budgets outside" \
  $corner $setup_slack $hold_slack]
set file [open $report]
foreach {-> pin period minimum} [regexp -all -inline {Pin: u_block/(\w+)\s+([0-9.]+)\s+period\s+-([0-9.]+)\s+min period} [read $file]] {
  puts "readback $corner: $pin minimum period $minimum ps, clock period $period ps"
}
close $file
if {abs($setup_slack) > 1e20 * 1e12 || abs($hold_slack) > 1e20 * 1e12} {
  fail "the top session found no constrained path"
}
puts "readback $corner: report in $report"

if {[llength $failures] > 0} {
  exit 1
}
puts "readback $corner: PASS"
