set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_OUT)/8_final.def

# Cells, macros, pins and signal wires; the supply grid would hide them.
save_image -resolution 0.8 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_DIR)/../runs/layout.png
