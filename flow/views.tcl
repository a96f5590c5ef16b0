# Abstract and timing view of the tile for the top, one corner a session
source flow/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
read_sdc $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
