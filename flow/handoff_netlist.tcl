# Routed netlist of a level from its DEF, with and without supply ports
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mkl_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)

write_verilog $::env(OUT)/$level.v
write_verilog -include_pwr_gnd $::env(OUT)/$level.pg.v
