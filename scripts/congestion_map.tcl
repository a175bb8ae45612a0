# ============================================================================
# congestion_map.tcl    Global route congestion picture of a placed DEF
# ============================================================================

# Usage: openroad -gui congestion_map.tcl with DEF, PNG, CSV, WIDTH and
# MAX_ROUTING_LAYER in the environment, drawn offscreen
# (QT_QPA_PLATFORM=offscreen). The heat map is filled only in a session with
# the viewer, and the script ends that session itself. The layers and
# reserves are the flow's own.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Routing layers and reserves. The DEF brings its tracks.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/../flow/global_route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion

# The heat map is filled only when asked for, and its table is kept
gui::dump_heatmap Routing $::env(CSV)

# Congestion over the macros and pins, without cells and wires
set options {}
foreach {control value} {
  "Heat Maps/Routing Congestion" true
  "Nets/Signal"                  false
  "Nets/Clock"                   false
  "Nets/Power"                   false
  "Nets/Ground"                  false
  "Instances/StdCells/*"         false
  "Misc/Scale bar"               true
} {
  lappend options -display_option [list $control $value]
}

set die [ord::get_die_area]
save_image -width $::env(WIDTH) -area $die {*}$options $::env(PNG)

exit
