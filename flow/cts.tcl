# Clock tree, then setup and hold repair at the slow and fast corners
source flow/common.tcl

read_db $build/place.odb
read_sdc $::env(SDC)
set_wire_parasitics
routing_layers
source flow/scenes.tcl
add_fast_scene
source_hook
set block [ord::get_db_block]

# Port and spine registers in SLVT
# Their clock to output, setup and hold times are 10 to 30 ps shorter than
# RVT's. They are kept from later sizing, which would take them back to RVT
# for hold on the paths that they start.
if {[info exists slvt_registers]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp $slvt_registers [plain_name $inst]]} continue
    if {![regexp {^(SDFH\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
    replace_cell [get_cells [$inst getName]] [get_lib_cells */${base}_ASAP7_75t_SL]
    set_dont_touch [get_cells [$inst getName]]
    incr swapped
  }
  puts "cts: $swapped port and spine registers in SLVT"
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They come off the clock now and go onto the
# register tree's nearest leaf once it is built. An SRAM whose wrapper gates
# its clock stays behind its gate, and the gate stays on the tree, which
# balances it as a register's clock gate: hung beside a leaf instead, one
# SRAM came 77 ps before the registers' mean at SS (top_route_21). The
# gate becomes a cell that drives the SRAM's 25 fF clock pin as a leaf
# buffer would.
proc ram_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}
set ram_clocks {}
if {[info exists ram_clock_pin]} {
  set gated 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $tile_master} continue
    set iterm [$inst findITerm $ram_clock_pin]
    set gate [ram_clock_gate $iterm]
    set pin_box [$iterm getBBox]
    if {$gate ne ""} {
      set touched [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $ram_clock_gate_cell]
      $gate setDoNotTouch $touched
      incr gated
      continue
    }
    lappend ram_clocks [list $iterm $pin_box]
    $iterm disconnect
  }
  puts "cts: [llength $ram_clocks] SRAM clock pins off the tree, $gated behind clock gates on it"
}

# tree
estimate_parasitics -placement
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
# The tile clock gates stay one a tile, as the RTL has them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -may_skew 0 \
  -no_gate_clones {*}$tree_options
report_cts

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside the leaf buffer of the register
# nearest its clock pin, fed from the same net. Hung on the leaf net itself,
# a facing pair of SRAMs took the clock slew of its 64 registers to 84 ps at
# the typical corner, over the limit of 60.
# Whether a clock net hangs on the tree with no clock gate between it and the
# clock port: an SRAM's buffer must not take its clock from behind a
# register slice's gate.
proc on_ungated_tree {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

if {[llength $ram_clocks] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![on_ungated_tree [$clock getNet]]} continue
    set box [$inst getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getNet]]
  }
  set ram_buffer [[ord::get_db] findMaster $ram_clock_buffer]
  set index 0
  foreach ram $ram_clocks {
    lassign $ram iterm box
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $lx $ly] }
    }
    lassign $best distance leaf_net lx ly
    set feed ""
    foreach driver [$leaf_net getITerms] {
      if {[$driver isOutputSignal]} { set feed [[[$driver getInst] findITerm A] getNet] }
    }
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    set ram_net [odb::dbNet_create $block clknet_ram_$index]
    $ram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $ram_net
    $iterm connect $ram_net
    incr index
    puts [format "cts: %s/%s on clkbuf_ram_%d beside %s, %.1f um from its register" [plain_name [$iterm getInst]] \
      $ram_clock_pin [expr {$index - 1}] [plain_name $leaf_net] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  global_connect
}

# Tile clock pins one cell later
# The tree builder balances each tile's clock pin against the insertion
# delay that the tile's view gives at the slow corner. The tiles' own trees
# are mostly cells, and the top's branches are mostly wire, so the tiles'
# registers came ahead of the top's by 6.3 ps at SS and by 14.6 ps at FF
# (top_route_14 timed flat on sign-off's parasitics). The flat design's
# port budgets count from the mean over all registers, the tiles' included,
# and the top's own from its registers alone: a col_data input that met
# hold by 8.3 ps at the top missed it by 1.9 ps flat. One buffer in front
# of each tile's clock pin, after the tree's last buffer, delays the tile's
# registers by 16.8 ps at SS and 9.7 ps at FF (measured on that layout by
# sta). On top_route_16 they then come 13.4 ps after the top's at SS and
# 4.1 ps before them at FF, and flat hold is +5.2 ps. With the gated
# register slices the tree is deeper, and behind BUFx3 the tiles came
# 18.5 ps after the registers' mean at SS, so the spread of all clk sinks
# was 36.7 ps (top_route_22). Of eight buffers tried in sta on that layout,
# BUFx12f in SLVT adds the least, 4.6 ps less than BUFx3 at SS and 1.8 ps
# less at FF; on top_route_23 the tiles then come 11.8 ps after the
# registers at SS and 0.2 ps after them at FF.
if {[info exists tile_clock_cell]} {
  set delay_master [[ord::get_db] findMaster $tile_clock_cell]
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set iterm [$inst findITerm $tile_clock_pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { error "cts: [plain_name $inst]/$tile_clock_pin has no driver" }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] dx dy
    set buffer [odb::dbInst_create $block $delay_master tile_clock_buffer_$index]
    set tile_net [odb::dbNet_create $block tile_clock_$index]
    $tile_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tile_net
    $iterm connect $tile_net
    # beside the buffer that drove the pin; detailed placement takes it to a legal site
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "cts: %s/%s behind tile_clock_buffer_%d beside %s, %.1f um from the pin" [plain_name $inst] \
      $tile_clock_pin $index [plain_name $driver] [expr {(abs($dx - $px) + abs($dy - $py)) / double($units)}]]
    incr index
  }
  global_connect
}

# Port budgets follow the tree: the SDC is read again with the tree built,
# so that port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners tree

# repair
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
# Ends that still miss hold may take setup slack, and setup repair wins back
# what it can after.
repair_hold 0 -allow_setup_violations
repair_timing -setup
limit_slvt $slvt_share $slvt_swap_slack
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners repaired

# reports
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 1 -scenes ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -scenes ff
report_design_area
report_vt_share

save_stage cts
