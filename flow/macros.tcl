# Macros of the level: the top's tiles and SRAMs, found by master name
set block [ord::get_db_block]
if {[llength $macro_masters] == 0} {
  puts "macros: none"
  return
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc instance_like {candidates pattern} {
  foreach entry $candidates {
    if {[regexp $pattern [lindex $entry 0]]} { return [lindex $entry 1] }
  }
  error "macros: no instance like $pattern"
}

# tiles: tile t in row t/2, even tiles in the west column mirrored so that
# their pin edge faces the spine
set tiles [instances_of $tile_master]
if {[llength $tiles] != 2 * $tile_rows} {
  error "macros: [llength $tiles] tiles, [expr {2 * $tile_rows}] expected"
}
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
foreach entry $tiles {
  lassign $entry name inst
  regexp {(\d+)\D*$} $name -> t
  set row [expr {$t / 2}]
  set y [expr {$south_band + $row * ($tile_height + $tile_channel)}]
  if {$t % 2 == 0} {
    set x $side_gap
    set orientation MY
  } else {
    set x [expr {$die_width - $side_gap - $tile_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SRAMs in facing pairs, pins towards the channel between the two
proc place_pairs {master patterns centres gap y} {
  global die_width
  set candidates [instances_of $master]
  if {[llength $candidates] != [llength $patterns]} {
    error "macros: [llength $candidates] $master, [llength $patterns] expected"
  }
  set index 0
  foreach share $centres {
    set centre [expr {$share * $die_width}]
    foreach side {west east} {
      set inst [instance_like $candidates [lindex $patterns $index]]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      if {$side eq "west"} {
        set x [expr {$centre - $gap / 2.0 - $width}]
        set orientation MY
      } else {
        set x [expr {$centre + $gap / 2.0}]
        set orientation R0
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
      incr index
    }
  }
  return $index
}
set column_count [place_pairs $column_ram_master $column_rams $column_ram_centres $ram_channel $column_ram_y]
set digest_count [place_pairs $digest_ram_master $digest_rams $digest_ram_centres $ram_channel $digest_ram_y]

# Rows stay out of the tile columns, so that channels there stay plain.
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach x_range [list [list 0 [expr {$side_gap + $tile_width + $tile_channel / 2.0}]] \
                      [list [expr {$die_width - $side_gap - $tile_width - $tile_channel / 2.0}] $die_width]] {
  lassign $x_range x0 x1
  lappend keepouts [list [expr {round($x0 * $dbu)}] [expr {round(($south_band - $tile_channel / 2.0) * $dbu)}] \
                         [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 <= $kx0 || $px0 >= $kx1} { lappend cut $piece; continue }
      if {$px0 < $kx0} { lappend cut [list $px0 $kx0] }
      if {$px1 > $kx1} { lappend cut [list $kx1 $px1] }
    }
    set pieces $cut
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set k 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set x0 [expr {int(ceil(double($px0) / $site_width)) * $site_width}]
    set sites [expr {($px1 - $x0) / $site_width}]
    if {$sites < 10} continue
    odb::dbRow_create $block ${name}_$k $site $x0 $y $orientation HORIZONTAL $sites $site_width
    incr k
  }
}
puts "macros: [llength $tiles] tiles, $column_count column and $digest_count digest SRAMs"
