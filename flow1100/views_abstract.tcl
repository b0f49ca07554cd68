set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_db $::env(VIEWS_FROM)/8_final.odb

# ABSTRACT
# Every occupied layer is obstructed over the whole block. The supply straps on M9 are
# obstructed too, so flow/views_finish.py takes that layer's obstruction off again.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/work/tunja_sc.lef
