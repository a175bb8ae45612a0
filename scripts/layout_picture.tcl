# ============================================================================
# layout_picture.tcl    PNG of a placed or routed DEF
# ============================================================================

# Usage: openroad -exit layout_picture.tcl with DEF, PNG and WIDTH in the
# environment. The picture is drawn offscreen (QT_QPA_PLATFORM=offscreen).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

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
