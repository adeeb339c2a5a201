# Picture of a layout from its DEF
# usage: openroad -exit scripts/layout_image.tcl, with DEF_FILE and IMAGE_FILE set,
# and IMAGE_WIDTH in pixels if not 1600

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Signal layers and cells only; the supply straps would hide the placement.
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE_FILE)
