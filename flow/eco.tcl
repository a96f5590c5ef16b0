# Timing ECO on the routed level: repair of the last setup and hold misses on
# extracted wires, then an incremental route of what changed
source flow/common.tcl

read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
routing_layers
source flow/scenes.tcl
add_fast_scene
source_hook
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners routed

# cells as they stand
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair
global_route -start_incremental
set trimmed_nets {}

# Outputs that a gate drives alone get a buffer, as sign-off's port check
# asks: placement buffers only the outputs whose driver also feeds inner
# registers, and with the gated registers synthesis drove hreadyout from a
# NAND2 with nothing else on its net (top_route_23). The port keeps its net
# and name; the gate moves to a new net into the buffer, which goes beside
# the pin and is legalized and routed with the repair's cells.
if {[info exists output_buffer]} {
  set buffer_master [[ord::get_db] findMaster $output_buffer]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} continue
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set inner_net [odb::dbNet_create $block eco_output_net_$buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set buffer [odb::dbInst_create $block $buffer_master eco_output_buffer_$buffered]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    lassign [pin_centre [$bterm getName]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trimmed_nets [$net getName] [$inner_net getName]
    puts "eco: [$bterm getName] buffered apart from its driver [[$driver getMaster] getName]"
    incr buffered
  }
  if {$buffered > 0} { global_connect }
  puts "eco: $buffered outputs buffered"
}

# Delay cells on the ends that are short of setup come out, and hold repair
# puts back what each end still needs. The stages before pad with a margin,
# which gave some tile inputs two cells where one served.
set trimmed [dict create]
foreach end [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin -group_path_count 100000 \
               -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst ne "" && [get_property $inst ref_name] in $hold_cells} { dict set trimmed [get_full_name $inst] 1 }
  }
}
foreach name [dict keys $trimmed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend trimmed_nets [$net getName] }
  }
}
if {[dict size $trimmed] > 0} {
  remove_buffers [get_cells [dict keys $trimmed]]
}
puts "eco: [dict size $trimmed] delay cells taken off ends short of setup"

repair_timing -setup -setup_margin $setup_margin
# A margin just under 0 pads no end that meets hold already. Padding for
# coupling here cost the tile's P_in ends 10 ps of setup once routed again.
repair_hold -0.01
repair_electrical
repair_timing -setup -setup_margin 0 -sequence {size vt_swap swap}
limit_slvt $slvt_share $slvt_swap_slack

# Only new and resized cells move: the others are locked while the rows are
# legalized and then get their own status back.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing $name]} {
    lassign [dict get $standing $name] master location status
    $inst setPlacementStatus $status
    if {$location ne [$inst getLocation] && $inst ni $changed} { lappend changed $inst }
  }
}

# The wires of every net on a changed or removed cell go, and the router
# draws them anew.
set touched [dict create]
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
check_placement -verbose

set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/eco.drc -droute_end_iter $droute_iterations -verbose 1
save_stage eco

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners eco
report_checks -path_delay max -group_path_count 1 -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -scenes ff
report_design_area
report_vt_share
report_flow_checks $reports/eco.drc
