# ============================================================================
# handoff_views.tcl    Abstract, netlist and timing views for integration
# ============================================================================

# One session writes the abstract and the netlist. Each Liberty view is
# written in a session of its own with one corner loaded, because with
# several corners loaded the model of the fast corner took the slow corner's
# clock-to-output delays.

set view_dir $::env(VIEW_DIR)
set design   celestine_tre

# Corner libraries
proc corner_libraries {corner} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend libraries {*}[glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  return $libraries
}

if {$::env(VIEW) eq "physical"} {

  # Abstract and netlist
  read_db $::env(LAYOUT_ODB)
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v

} else {

  # Timing model of one corner
  set corner $::env(VIEW)
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(LAYOUT_ODB)
  read_spef $::env(LAYOUT_SPEF)

  # The chip's own drivers time the inputs, so the constraints' driving
  # cells are left out. Counted into the model, they would add the same
  # driver's delay twice.
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)

  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib
}
