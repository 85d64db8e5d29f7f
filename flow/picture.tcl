set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, and the layers that PICTURE_LAYERS names; the grid
# would hide the rest
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
