# ============================================================================
# scan_stitch.tcl    Scan chains by location and the scan_en tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------

# Each chain belongs to the clock that the constraints give its scan_in and
# scan_out ports, read from the flow's own copy of them.
set chain_clock [dict create]
set sdc [open $::env(RESULTS_DIR)/2_floorplan.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]*)\}\]} \
        $line -> direction clock ports]} {
    foreach port $ports {
      if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> side number]} {
        if {[dict exists $chain_clock $number] && [dict get $chain_clock $number] ne $clock} {
          utl::error FLW 920 "scan_stitch: chain $number has ports on [dict get $chain_clock $number] and $clock"
        }
        dict set chain_clock $number $clock
      }
    }
  }
}
close $sdc

set domains [dict create]
for {set number 0} {$number < 32} {incr number} {
  if {![dict exists $chain_clock $number]} {
    utl::error FLW 925 "scan_stitch: the constraints give scan_in\[$number\] no clock"
  }
  dict lappend domains [dict get $chain_clock $number] $number
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain_of [dict create]
foreach {clock numbers} $domains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $domain_of $inst]} {
      utl::error FLW 921 "scan_stitch: [$inst getName] is clocked by two domains"
    }
    dict set domain_of $inst $clock
  }
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain_of $inst]} {
    utl::error FLW 922 "scan_stitch: [$inst getName] is on no clock that has a chain"
  }
}

# ----------------------------------------------------------------------------
# Order and cut
# ----------------------------------------------------------------------------

# A domain's flops are cut by height into one stripe for each of its chains,
# with sizes that differ by at most one flop. Each chain runs west along the
# upper half of its stripe and back east along the lower half, so both of its
# ends lie near the scan ports on the east edge.
proc stripe_chains {insts count} {
  set keyed [lmap inst $insts {concat [inst_centre $inst] [list $inst]}]
  set keyed [lsort -integer -index 1 $keyed]
  set total [llength $keyed]
  set start 0
  set stripes {}
  for {set k 0} {$k < $count} {incr k} {
    set size [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set stripe [lrange $keyed $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set lower [lsort -integer -increasing -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
    lappend stripes [lmap item [concat $upper $lower] {lindex $item 2}]
  }
  return $stripes
}

proc is_sync_first_stage {inst} {
  regexp {[./]meta_q} [$inst getName]
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Stripes from the south up take the domain's chains in the order of their
# scan_out pins from the south up.
set chains [dict create]
foreach {clock numbers} $domains {
  set flops [dict keys [dict filter $domain_of value $clock]]
  set by_pin [lsort -integer -index 0 [lmap number $numbers {list [port_y "scan_out\[$number\]"] $number}]]
  set numbers [lmap item $by_pin {lindex $item 1}]
  foreach number $numbers chain [stripe_chains $flops [llength $numbers]] {

    # A synchronizer's first stage may not drive scan_out, so the latest
    # other flop of the chain changes place with the last one.
    set i [expr {[llength $chain] - 1}]
    while {$i >= 0 && [is_sync_first_stage [lindex $chain $i]]} {
      incr i -1
    }
    if {$i < 0} {
      utl::error FLW 923 "scan_stitch: chain $number holds only synchronizer first stages"
    }
    set moved [lindex $chain $i]
    lset chain $i [lindex $chain end]
    lset chain end $moved
    dict set chains $number [list $clock $chain]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs leave the constant net that the netlist gives them
foreach number [dict keys $chains] {
  lassign [dict get $chains $number] clock chain
  set scan_in  [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]

  [[lindex $chain 0] findITerm SI] connect [$scan_in getNet]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SI] connect [output_net [lindex $chain [expr {$i - 1}]] QN]
  }
  set constant_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [output_net [lindex $chain end] QN]

  # A constant net left with the port's name would join the port again in a
  # written netlist and fight the chain's last flop
  if {$constant_net ne "NULL" && [$constant_net getName] eq [$scan_out getName]} {
    $constant_net rename "scan_tie_$number"
  }
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Buffers and inverters that synthesis or repair put on scan_en are taken
# out, and the enable pins are regrouped by location: up to 32 pins under a
# leaf buffer and up to 12 buffers under each buffer above.
proc scan_enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
      set out [output_net $inst Y]
      set sinks [concat $sinks [scan_enable_sinks $out [expr {$inverted ^ [string match *INV $kind]}]]]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbNet_destroy $out
      odb::dbInst_destroy $inst
    } elseif {$inverted || [[$iterm getMTerm] getName] ne "SE"} {
      utl::error FLW 924 "scan_stitch: scan_en reaches [$inst getName] ($master_name) otherwise than as a scan enable"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [split_by_location [lrange $sorted $half end] $size]
}

set scan_enable [$block findNet scan_en]
set sinks [scan_enable_sinks $scan_enable 0]

set level 0
set items [lmap iterm $sinks {
  lassign [inst_centre [$iterm getInst]] x y
  list $x $y $iterm
}]
set group_size 32
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set tree_buffers 0
while {[llength $items] > $group_size} {
  set next {}
  set index 0
  foreach group [split_by_location $items $group_size] {
    # A net may not share its name with a cell, or the written netlist can't
    # be read back
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y load
      $load disconnect
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr tree_buffers
  }
  set items $next
  set group_size 12
  incr level
}
foreach item $items {
  set load [lindex $item 2]
  $load disconnect
  $load connect $scan_enable
}
puts "scan_stitch: scan_en drives [llength $sinks] pins through $tree_buffers buffers in $level levels"

# ----------------------------------------------------------------------------
# Chain list and lengths
# ----------------------------------------------------------------------------

# Position 0 takes scan_in and the last position drives scan_out. Each flop
# inverts from SI to QN, so a chain of n flops inverts n times.
set list_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $list_file "chain\tclock\tposition\tinstance"
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s" chain clock length]
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock chain
  set position 0
  foreach inst $chain {
    puts $list_file "$number\t$clock\t$position\t[$inst getName]"
    incr position
  }
  puts $report [format "%-6d %-9s %7d" $number $clock [llength $chain]]
}
close $list_file

foreach {clock numbers} $domains {
  set lengths [lmap number $numbers {llength [lindex [dict get $chains $number] 1]}]
  set line [format "scan_stitch: %-9s %2d chains of %d to %d flops" $clock [llength $numbers] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
  puts $line
  puts $report $line
}
close $report

# The new buffers take their supplies from the grid's connection rules
global_connect
