# Abstract and timing views of a level, one corner a session
source flow/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set routed [expr {$stage in {droute eco final}}]
# A stage past the tree times its clock as built.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_wire_parasitics
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
report_clock_latency

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
