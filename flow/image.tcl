set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(IMAGE_MEMORIES) {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Instances/* true} $::env(IMAGE_PNG)
