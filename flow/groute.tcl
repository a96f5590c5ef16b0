# Global route, repair on the routes' parasitics, antennas
source flow/common.tcl

read_db $build/cts.odb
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
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_corners routed

# repair
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
repair_hold 0 -allow_setup_violations
repair_timing -setup
# again for the delay cells that hold repair added
repair_electrical
# Power recovery: cells on paths with slack to spare get smaller, then setup
# and hold are repaired again to their margins.
if {[info exists power_recovery]} {
  repair_timing -recover_power $power_recovery
  report_corners recovered
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  repair_electrical
}
limit_slvt $slvt_share $slvt_swap_slack
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
repair_antennas -jumper_only
puts "groute: [check_antennas -report_file $reports/antennas.rpt] antenna faults"

# reports
estimate_parasitics -global_routing
report_corners repaired
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -scenes ff
report_design_area
report_vt_share

save_stage groute
