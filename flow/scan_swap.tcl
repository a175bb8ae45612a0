# ============================================================================
# scan_swap.tcl    Plain flip-flops to scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en in the netlist"
}

# The scan twin has two more pins, which the database's own master swap
# refuses, so a new instance of the same name takes over the nets.
proc replace_with_twin {inst twin scan_enable} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SI stays open here and is stitched by location after global placement.
set swapped [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[scan_exempt [$inst getName]]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  replace_with_twin $inst [$db findMaster $twin] $scan_enable
  dict incr swapped $twin
}

# A register without a scan twin would leave a hole in the chains
if {[llength $missing] > 0} {
  foreach item [lrange $missing 0 19] {
    puts "scan_swap: no scan twin for $item"
  }
  utl::error FLW 903 "scan_swap: [llength $missing] registers have no scan twin"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total 0
foreach twin [lsort [dict keys $swapped]] {
  puts [format "scan_swap: %-24s %6d" $twin [dict get $swapped $twin]]
  incr total [dict get $swapped $twin]
}
puts "scan_swap: $total flip-flops swapped"

# Taking out the plain flops also took out the timing exceptions that name
# them, so the stage's constraints are read again onto the scan flops, which
# carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
