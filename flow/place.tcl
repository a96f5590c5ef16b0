# Placement: slices, a first placement for the chain order, scan chains,
# timing-driven placement at the slow corner, repair and legalization
source flow/common.tcl
source flow/scenes.tcl

read_db $build/floorplan.odb
read_sdc $::env(SDC)
set_wire_parasitics
routing_layers
source_hook

source flow/slices.tcl

global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# The enable reaches every scan flop: one root buffer here, and the repair
# below builds the tree under it.
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_root -net_name scan_en_tree

# A buffer at each input that meets logic or a block directly. Repair leaves
# inputs with ample slack as they come, and sign-off wants a buffer at every
# port that switches.
if {[info exists input_buffer]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set buffered 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell $input_buffer -buffer_name input_buffer_$buffered \
      -net_name input_net_$buffered
    incr buffered
  }
  puts "place: $buffered inputs buffered"
}

# A buffer at each output driven by logic that also feeds the level's own
# registers. The integrator's load on the port then stays off those inner
# paths: the timing view times them with the port at its largest load, and
# frst_n's setup at fclk read 182 ps longer there than in the layout, through
# hreadyout into the response register. Outputs straight from a register
# are left alone. At the top that buffers 279 outputs, since the digest
# outputs come from the registers' QN through an inverter.
if {[info exists output_buffer]} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $output_buffer]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set inner 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr inner } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$inner == 0 || $driver eq "" || [[$driver getMaster] isSequential]} continue
    # The port keeps its net and its name, and the logic moves to a new net.
    # Moved the other way, the inner net kept the port's name, which the
    # netlist then tied to the port itself.
    set inner_net [odb::dbNet_create $block output_net_$buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $buffer_master output_buffer_$buffered]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    lassign [pin_centre [$bterm getName]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "place: [$bterm getName] buffered apart from its $inner inner loads"
    incr buffered
  }
  puts "place: $buffered outputs buffered"
}

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_electrical
detailed_placement
improve_placement

# setup repair at the slow corner, before the clock tree
estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
limit_slvt $slvt_share $slvt_swap_slack

detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc segment_ends {pattern} {
  if {[string match port:* $pattern]} {
    return [get_ports [string range $pattern 5 end]]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      set cells [concat $cells [get_cells [$inst getName]]]
    }
  }
  return $cells
}
foreach segment $ring_segments {
  lassign $segment name from to
  puts "segment $name"
  set sources [segment_ends $from]
  set targets [segment_ends $to]
  report_checks -path_delay max -from $sources -to $targets -format end -group_path_count 3
  report_checks -path_delay max -from $sources -to $targets -fields {slew cap fanout}
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1

save_stage place
