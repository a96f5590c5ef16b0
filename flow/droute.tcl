# Detailed route, then timing on extracted wires and the flow's own checks
source flow/common.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
routing_layers
source flow/scenes.tcl
add_fast_scene
source_hook

# route
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/droute.drc -droute_end_iter $droute_iterations -verbose 1

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage droute

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners droute
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -scenes ff
report_design_area
report_vt_share

report_flow_checks $reports/droute.drc
