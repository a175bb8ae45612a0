# ============================================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ============================================================================

# Usage: openroad -exit layout_picture.tcl with DEF, PNG and WIDTH in the
# environment. The picture is drawn offscreen (QT_QPA_PLATFORM=offscreen).

source [file dirname [info script]]/read_layout.tcl

# Cells, macros and pins, without supply wires and the upper mesh
set options {}
foreach {control value} {
  "Nets/Power"           false
  "Nets/Ground"          false
  "Layers/M1"            false
  "Layers/M2"            false
  "Layers/M8"            false
  "Layers/M9"            false
  "Instances/StdCells/*" true
  "Misc/Detailed view"   true
  "Misc/Scale bar"       true
} {
  lappend options -display_option [list $control $value]
}

save_image -width $::env(WIDTH) {*}$options $::env(PNG)
