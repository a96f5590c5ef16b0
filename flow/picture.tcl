# Layout picture of a placed level, from its DEF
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

# Cells, macros and pins without the supply straps, so that the slices and
# the macros stay readable at this size
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
  Layers/M1 false Layers/M2 false Layers/M3 false Layers/M5 false
  Layers/M7 false Layers/M8 false Layers/M9 false
} {
  lappend options -display_option [list $control $visible]
}
# At the top a cell is smaller than a pixel, so the density map shows
# where the logic went.
if {$level eq "mkl_top"} {
  lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image -width $::env(WIDTH) {*}$options $::env(PICTURE)
