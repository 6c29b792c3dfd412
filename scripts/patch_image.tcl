foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the layers that a metal-only change may draw on, M2 to M5 and their vias, without the supply
# nets, so that the same view of the whole layout can lie dimmed beneath the patch's nets
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 V0 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$hidden $::env(IMAGE_PNG)
