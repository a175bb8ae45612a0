# ============================================================================
# synth.tcl    gatesyn script for celestine_tre at SS
# ============================================================================
#
# gatesyn tools/synth.tcl out=DIR files=LIST threads=N [effort=LEVEL] [num_streams=N] [blackboxes=NAMES]

array set option {effort medium num_streams "" blackboxes ""}
foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set option($key) $value
}
set out_dir $option(out)

set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units of the run (ps, fF), so the cell views
# come before the macros, whose views are in ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}

foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# The platform's list, plus the Q-output flip-flops, which have no scan twin
# and would stop the scan swap after floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set files {}
set list [open $option(files)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list

# NUM_STREAMS keeps the RTL's default unless one is given. Units that are not
# written yet can be named as black boxes for a trial of the constraints.
set read_options [list -top celestine_tre]
if {$option(num_streams) ne ""} {
  lappend read_options -parameter NUM_STREAMS=$option(num_streams)
}
foreach module [split $option(blackboxes) ,] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$files

# Registers keep their names and polarity, so that the equivalence and RTL
# checks pair every flip-flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module stays, so that the layout finds units by instance path and the
# cell count is reported per unit.
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates that the RTL places stay, even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $option(effort) -stages $out_dir/stages

write_netlist $out_dir/celestine_tre.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out_dir/results.rpt
report_self_check              > $out_dir/self_check.rpt
report_cell_usage              > $out_dir/cell_usage.rpt
report_design_area             > $out_dir/area.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/setup.rpt
report_check_types -violators  > $out_dir/electrical.rpt

# Cells per unit and SLVT share
set count(total) 0
set count(slvt)  0
set units {}
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr units $unit
  incr count(total)
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr count(slvt)
  }
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-24s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $units $unit]
  puts $summary [format "%-24s %8d %6.1f%%" $unit $cells [expr {100.0 * $cells / $count(total)}]]
}
puts $summary [format "%-24s %8d" total $count(total)]
puts $summary [format "%-24s %8d %6.1f%%" slvt $count(slvt) [expr {100.0 * $count(slvt) / $count(total)}]]
puts $summary [format "%-24s %8.1f" "worst setup slack (ps)" [worst_slack -max]]
close $summary
