# Picture of the change's area

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(IMAGE_FILE)
