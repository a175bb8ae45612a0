# ============================================================================
# congestion_map.tcl    Global route congestion picture of a placed DEF
# ============================================================================

# Usage: openroad -gui congestion_map.tcl with DEF, PNG, CSV, WIDTH and
# MAX_ROUTING_LAYER in the environment, drawn offscreen
# (QT_QPA_PLATFORM=offscreen). The heat map is filled only in a session with
# the viewer, and the script ends that session itself. The layers and
# reserves are the flow's own.

source [file dirname [info script]]/read_layout.tcl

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
