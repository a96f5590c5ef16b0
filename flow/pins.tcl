# Pins from the level's pin map, then the rest by edge
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

set map [open $pin_file]
set placed {}
while {[gets $map line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line port edge position layer
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    west  { set location [list 0 $position]; set size [list $pin_depth $width] }
    east  { set location [list $die_x $position]; set size [list $pin_depth $width] }
    south { set location [list $position 0]; set size [list $width $pin_depth] }
    north { set location [list $position $die_y]; set size [list $width $pin_depth] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend placed $port
}
close $map
puts "pins: [llength $placed] from $pin_file"

# Ports that the map leaves out go to their edge by name.
set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend left [$bterm getName]
  }
}
if {[llength $left] > 0} {
  if {![info exists pin_regions]} {
    error "pins: no place for [llength $left] ports, such as [lrange $left 0 4]"
  }
  foreach region $pin_regions {
    lassign $region pattern edge_range
    set names {}
    foreach name $left {
      if {[regexp $pattern $name]} { lappend names $name }
    }
    if {[llength $names] > 0} {
      set_io_pin_constraint -pin_names $names -region $edge_range
    }
  }
  if {[info exists tile_scan_edges]} {
    # Each tile's chains enter and leave on the die edge of its column, above
    # the south band.
    foreach column {0 1} edge $tile_scan_edges {
      set names {}
      for {set t $column} {$t < 2 * $tile_rows} {incr t 2} {
        for {set c 0} {$c < 8} {incr c} {
          set bit [expr {8 * $t + $c}]
          lappend names scan_in\[$bit\] scan_out\[$bit\]
        }
      }
      set_io_pin_constraint -pin_names $names -region $edge:[expr {int($south_band)}]-[expr {int($die_y) - 5}]
    }
  }
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks
  puts "pins: [llength $left] by edge"
}
