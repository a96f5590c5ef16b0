# Floorplan: outline, tracks, pins, macros, taps, power grid, scan flops
source flow/common.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_parasitics
source_hook

# outline
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists tile_rows]} {
  # The top's outline follows the tile's abstract.
  set tile [$db findMaster $tile_master]
  set tile_width [ord::dbu_to_microns [$tile getWidth]]
  set tile_height [ord::dbu_to_microns [$tile getHeight]]
  set die_width [expr {2 * ($side_gap + $tile_width) + $spine_width}]
  set die_height [expr {$south_band + $tile_rows * $tile_height + ($tile_rows - 1) * $tile_channel + $north_gap}]
  set die_height [expr {ceil($die_height / 1.08) * 1.08}]
}
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
routing_layers

source flow/macros.tcl

# Tiles on the grid that their pin layers' tracks share
# The tile's pins lie on its own tracks, so the router reaches them only where
# the tile's origin falls on a multiple of each pin layer's track pitch here.
if {[info exists tile_rows]} {
  proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
  set grid 1
  foreach mterm [$tile getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set ys [[$block findTrackGrid [$shape getTechLayer]] getGridY]
        set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
        set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {round(double($y) / $grid) * $grid}]
    $inst setPlacementStatus $status
  }
  puts [format "floorplan: tiles on a %.3f um grid" [ord::dbu_to_microns $grid]]
}
source flow/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

source flow/pdn.tcl
source flow/scan_swap.tcl

# utilization of the core rows: cells, taps and macros
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%% (target %s)" \
  $die_width $die_height $utilization [expr {$target_utilization > 0 ? "$target_utilization%" : "none"}]]

save_stage floorplan
