# Fill, then the final database, DEF and netlist
source flow/common.tcl

read_db $build/$::env(FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
routing_layers
source flow/scenes.tcl
add_fast_scene
source_hook

# fill
# Filler cells alone: decap cells added after routing can break the spacing
# to the wires beside them.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners final
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share
report_flow_checks ""
