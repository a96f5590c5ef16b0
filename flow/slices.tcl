# Bit-slice registers placed by script in pin order, then held FIRM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free room of each row piece: taps, endcaps and the slices placed so far
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set used [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free site of a row to x for a cell of the given width, or {}
proc nearest_site {row_entry width x} {
  global used
  lassign $row_entry row x0 y0 x1 y1
  set site_width [[$row getSite] getWidth]
  set taken [lsort -integer -index 0 [expr {[dict exists $used $y0] ? [dict get $used $y0] : {}}]]
  set gaps {}
  set start $x0
  foreach piece $taken {
    lassign $piece a b
    if {$b <= $x0 || $a >= $x1} continue
    if {$a > $start} { lappend gaps [list $start $a] }
    if {$b > $start} { set start $b }
  }
  if {$start < $x1} { lappend gaps [list $start $x1] }
  set best {}
  foreach gap $gaps {
    lassign $gap a b
    set first [expr {$x0 + int(ceil(double($a - $x0) / $site_width)) * $site_width}]
    set last [expr {$x0 + int(floor(double($b - $width - $x0) / $site_width)) * $site_width}]
    if {$last < $first} continue
    set want [expr {$x0 + round(double($x - $width / 2 - $x0) / $site_width) * $site_width}]
    set position [expr {min(max($want, $first), $last)}]
    if {$best eq "" || abs($position + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
      set best $position
    }
  }
  return $best
}

# Places a register as close to {x y} as the rows allow, keeping the
# distance along the slice axis within the tolerance.
proc place_slice {inst x y axis tolerance} {
  global rows used dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set limit [expr {round($tolerance * $dbu)}]
  set best {}
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$axis eq "y" && $dy > $limit} continue
    if {$axis eq "x" && $dy > 20 * $height} continue
    set position [nearest_site $entry $width $x]
    if {$position eq ""} continue
    set dx [expr {abs($position + $width / 2 - $x)}]
    if {$axis eq "x" && $dx > $limit} continue
    set cost [expr {$dx + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $position $y0]
    }
  }
  if {$best eq ""} {
    error "slices: no room for [plain_name $inst] near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  lassign $best cost row position y0
  $inst setOrient [$row getOrient]
  $inst setLocation $position $y0
  $inst setPlacementStatus FIRM
  dict lappend used $y0 [list $position [expr {$position + $width}]]
}

# registers of each slice group, in bit order
set groups {}
foreach spec $slice_registers {
  lassign $spec pattern port
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> bit]} {
      lappend found [list $bit $inst]
    }
  }
  if {[llength $found] == 0} { error "slices: nothing matches $pattern" }
  lappend groups [list $port [lsort -integer -index 0 $found]]
}

set core [$block getCoreArea]
set placed 0
if {$slice_axis eq "y"} {
  # Tile: each register on the row of its pin, as near the pin edge as
  # the row allows, taken in the order of the pins along the edge so that
  # no group pushes another away from the edge.
  set edge_x [expr {$pin_edge eq "west" ? [$core xMin] : [$core xMax]}]
  set queue {}
  foreach group $groups {
    lassign $group port registers
    foreach entry $registers {
      lassign $entry bit inst
      lassign [pin_centre $port\[$bit\]] px py
      lappend queue [list $py $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $queue] {
    lassign $entry py inst
    place_slice $inst $edge_x $py y $slice_reach
    incr placed
  }
} else {
  # Top: spine registers at the x of their trunk, in bit order across the
  # spine and stacked over a few rows at mid-height of the tile columns.
  set die [$block getDieArea]
  set tile [[ord::get_db] findMaster $tile_master]
  set columns_height [expr {$tile_rows * [$tile getHeight] + ($tile_rows - 1) * $tile_channel * $dbu}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {round($south_band * $dbu + $columns_height / 2)}]
  foreach group $groups {
    lassign $group port registers
    set count [llength $registers]
    foreach entry $registers {
      lassign $entry bit inst
      set x [expr {$centre_x + round(($bit - ($count - 1) / 2.0) * $trunk_pitch * $dbu)}]
      place_slice $inst $x $centre_y x $slice_reach
      incr placed
    }
  }
}
puts "slices: $placed registers placed"

# Each tile's clock gate beside the tile's clock pin, in the spine
if {[info exists clock_gates]} {
  set gates 0
  foreach inst [$block getInsts] {
    if {![regexp $clock_gates [plain_name $inst]]} continue
    set target ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getInst] getMaster] eq $tile} { set target $iterm }
    }
    if {$target eq ""} { error "slices: [plain_name $inst] drives no tile" }
    set pin_box [$target getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    place_slice $inst $x $y y $slice_reach
    incr gates
  }
  puts "slices: $gates clock gates beside their tiles"
}

# MDS partial sums: each group's registers in a column at a set depth from
# the pin edge, spread in bit order over the band of the group's pins
if {[info exists group_registers]} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $group_registers [plain_name $inst] -> bit]} {
      dict lappend members [expr {$bit / $group_width}] [list [expr {$bit % $group_width}] $inst]
    }
  }
  set depth [expr {round($group_depth * $dbu)}]
  set column_x [expr {$pin_edge eq "west" ? [$core xMin] + $depth : [$core xMax] - $depth}]
  dict for {group slots} $group_slots {
    set low {}
    set high {}
    foreach slot $slots {
      foreach bit [list [expr {64 * $slot}] [expr {64 * $slot + 63}]] {
        set py [lindex [pin_centre bcast_in\[$bit\]] 1]
        if {$low eq "" || $py < $low} { set low $py }
        if {$high eq "" || $py > $high} { set high $py }
      }
    }
    set registers [lsort -integer -index 0 [dict get $members $group]]
    set step [expr {double($high - $low) / [llength $registers]}]
    foreach entry $registers {
      lassign $entry bit inst
      place_slice $inst $column_x [expr {round($low + ($bit + 0.5) * $step)}] y $slice_reach
    }
    puts [format "slices: MDS group %d, %d registers between %.1f and %.1f um" \
      $group [llength $registers] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
}
