# Slow and fast scenes of one session, and the repairs and reports of the
# stages after placement

# The session has read the slow libraries. The fast ones follow, and each
# scene names its own by library, since both hold the same cells.
proc add_fast_scene {} {
  global platform library_groups macro_masters
  set slow_libraries [lmap library [get_libs *] { get_name $library }]
  set fast_files {}
  foreach vt {RVT LVT SLVT} {
    foreach group $library_groups {
      lappend fast_files $platform/lib/NLDM/asap7sc7p5t_[string map [list %v $vt %c FF] $group]
    }
  }
  set shared_files {}
  foreach macro $macro_masters {
    set slow_file [string map {%corner ss} [lindex $macro 2]]
    set fast_file [string map {%corner ff} [lindex $macro 2]]
    if {$fast_file eq $slow_file} {
      lappend shared_files $fast_file
    } else {
      lappend fast_files $fast_file
    }
  }
  foreach file $fast_files {
    read_liberty $file
  }
  set fast_libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries} { lappend fast_libraries $name }
  }
  # SRAMs have one typical view, which serves both scenes.
  foreach library [get_libs *] {
    set name [get_name $library]
    foreach file $shared_files {
      if {[file rootname [file tail $file]] eq $name} { lappend fast_libraries $name }
    }
  }
  define_scene ss -liberty $slow_libraries
  define_scene ff -liberty $fast_libraries
}

# The clock tree is balanced in SLVT and keeps it. Its buffers have the most
# slack of all, so they went first, and a top whose tree lost 94 of its 510
# buffers to LVT had one branch of 8 registers 33 ps late.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Repair reaches for SLVT first, so the SLVT cells with the most slack go
# back to LVT until the share is under the level's limit.
proc limit_slvt {share least_slack} {
  set cell_count 0
  set fast_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    incr cell_count
    if {$flavour ne "SL"} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    lappend fast_cells [list $slack $inst $master]
  }
  set excess [expr {[llength $fast_cells] - int($share * $cell_count / 100.0)}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $fast_cells] {
    lassign $entry slack inst master
    if {$swapped >= $excess || $slack < $least_slack} break
    if {[$inst isDoNotTouch] || [on_clock_net $inst]} continue
    replace_cell [get_cells [$inst getName]] [get_lib_cells */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
    incr swapped
  }
  puts [format "cells: %d of %d SLVT, %d back to LVT, %.1f%% left" [llength $fast_cells] $cell_count $swapped \
    [expr {100.0 * ([llength $fast_cells] - $swapped) / $cell_count}]]
}

# Hold repair with the level's delay cells alone, which the general cell
# list bars. Buffers and the other delay cells are kept out meanwhile.
proc repair_hold {margin args} {
  global hold_cells hold_barred dont_use_cells
  unset_dont_use $hold_cells
  set_dont_use $hold_barred
  repair_timing -hold -hold_margin $margin {*}$args
  unset_dont_use $hold_barred
  set_dont_use $dont_use_cells
}

proc report_corners {stage} {
  foreach scene {ss ff} {
    puts [format "timing: %s %s setup %.2f tns %.2f hold %.2f hold_tns %.2f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Share of SLVT cells among the logic cells, taps and fill left out
proc report_vt_share {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} { incr fast }
  }
  puts [format "cells: %d of %d SLVT, %.1f%%" $fast $cells [expr {100.0 * $fast / max($cells, 1)}]]
}

# Checks that a routed level must pass, a line each
proc report_flow_checks {drc_report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # constraints: check_setup warns of unconstrained endpoints, loops and
  # unclocked registers on its own lines
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

  # router violations
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $report
  }
  puts "check: router_violations $violations"

  # nets with two pins or more and no wire
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [plain_name $net] }
  }
  puts "check: unrouted_nets [llength $unrouted] [lrange $unrouted 0 4]"

  # supply pins on no net, and grids that fall apart
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open [plain_name $inst]/[[$iterm getMTerm] getName] }
    }
  }
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} { lappend open "$supply grid: $message" }
  }
  puts "check: unconnected_supply [llength $open] [lrange $open 0 4]"

  # macros inside the die, fixed, on the grid and apart
  set die [$block getDieArea]
  set grid [$tech getManufacturingGrid]
  set macros {}
  set illegal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend illegal "$name outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend illegal "$name off the grid" }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend illegal "$name over $other_name"
      }
    }
    lappend macros [list $name $box]
  }
  puts "check: illegal_macros [llength $illegal] [lrange $illegal 0 4]"
}
