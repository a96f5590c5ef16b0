# Picture of a finished level from its DEF: signal and clock wires over the
# blocks, without fill or supplies
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mkl_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef build/mkl_tile/views/mkl_tile.lef
}
read_def $::env(DEF)

set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false
  {Instances/Physical/*} false
  Layers/M1 false Layers/M8 false Layers/M9 false
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(WIDTH) {*}$options $::env(PICTURE)
