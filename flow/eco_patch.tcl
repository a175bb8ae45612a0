# ============================================================================
# eco_patch.tcl    Builds changed fan-in cones into the routed database
# ============================================================================

# Reads the cone file of the ECO (ECO_CONES) and edits the loaded design:
# new cells and nets under the unit's instance, each changed end point moved
# to its new cone, and the cells that then drive nothing removed. Writes the
# lists of added and removed cells and of touched nets to ECO_REPORT.

source $::env(ECO_CONES)

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix $eco_instance
set patch_report [open $::env(ECO_REPORT) w]

proc eco_fail {message} {
  puts "ECO FAIL $message"
  error $message
}

proc find_instance {name} {
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    eco_fail "no instance $name in the routed database"
  }
  return $instance
}

proc find_pin {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on [$instance getName]"
  }
  return $iterm
}

# New cells and nets are named after the new netlist's, with every character
# but letters, digits and underscores replaced, since brackets and dots in a
# flat name are escaped one way in DEF and another in the parasitics
proc eco_name {name} {
  return eco_[regsub -all {[^A-Za-z0-9_]} $name _]
}

# Buffers and inverters have one input and one output
proc is_buffer {instance} {
  return [regexp {^BUF} [[$instance getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Cone inputs
# ----------------------------------------------------------------------------

# A cone input is a register output, or a port taken past the port buffer
# that is its only load, so that the port keeps its single buffer. Where the
# routed database has the input's complement only, an inverter rebuilds it.
set net_of [dict create]
set added {}
set inverter [$db findMaster INVx1_ASAP7_75t_R]
dict for {name where} $eco_leaves {
  lassign $where kind first second third
  switch $kind {
    seq {
      set iterm [find_pin [find_instance $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix/[eco_name $name]]
        $iterm connect $net
      }
      set invert $third
    }
    port {
      set net [[$block findBTerm $first] getNet]
      while {[llength [$net getITerms]] == 1} {
        set load [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer $load]} {
          break
        }
        set net [[find_pin $load Y] getNet]
      }
      set invert $second
    }
    default {
      eco_fail "cone input $name of kind $kind is not handled"
    }
  }
  if {$invert} {
    set instance [odb::dbInst_create $block $inverter $prefix/[eco_name invert_$name]]
    lappend added $instance
    [find_pin $instance A] connect $net
    set net [odb::dbNet_create $block $prefix/[eco_name inverted_$name]]
    [find_pin $instance Y] connect $net
  }
  dict set net_of $name $net
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set instance [odb::dbInst_create $block $master $prefix/[eco_name $name]]
  lappend added $instance
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block $prefix/[eco_name $net_name]]
    }
    [find_pin $instance $pin] connect [dict get $net_of $net_name]
  }
}

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin net_name
  set iterm [find_pin [find_instance $prefix/$name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  $iterm connect [dict get $net_of $net_name]
  puts $patch_report "end point  $prefix/$name/$pin"
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# A net without loads is removed with its driver, when the driver is logic
# whose every output is unloaded, and the driver's inputs are looked at in
# turn. Registers, macros and clock cells are never removed.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work {}
foreach net $old_nets {
  lappend work [$net getName]
}
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"
      || [[$driver getMaster] isSequential] || [$driver getName] in $removed} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend work [$input getName]
    }
  }
  lappend removed [$driver getName]
  puts $patch_report "removed    [$driver getName] [[$driver getMaster] getName]"
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {$output ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  odb::dbInst_destroy $driver
}

foreach instance $added {
  puts $patch_report "added      [$instance getName] [[$instance getMaster] getName]"
}
puts $patch_report "summary    [llength $added] cells added, [llength $removed] removed,\
  [llength $eco_endpoints] end points"
close $patch_report
puts "eco_patch: [llength $added] cells added, [llength $removed] removed,\
  [llength $eco_endpoints] end points moved"
