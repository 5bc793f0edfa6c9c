# Picture of a layout for the README
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 600 $::env(LAYOUT_PICTURE)
