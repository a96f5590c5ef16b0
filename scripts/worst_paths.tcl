# The worst endpoints of one level in func: setup at SS and hold at FF, one
# line a path, to read what limits the margins. A report, not a check: it
# passes or fails nothing.
#   NETLIST, TOP (design name), SDC, MACRO_LIBS_SS, MACRO_LIBS_FF,
#   SPEF_SS, SPEF_FF (the level's parasitics at each corner), COUNT
source [file dirname [info script]]/corners.tcl

read_corner_libraries $::env(MACRO_LIBS_SS) $::env(MACRO_LIBS_FF)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef -name ss $::env(SPEF_SS)
read_spef -name ff $::env(SPEF_FF)
define_corner_scenes 1

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set count $::env(COUNT)

# Name of a path point's instance master, or the port
proc point_master {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return port }
  return [get_property $cell ref_name]
}

# One line a path: slack, launch and capture clock arrival, data delay,
# delay cells, cells in all, start and end
proc path_line {path_end} {
  set points [get_property $path_end points]
  set hold_cells 0
  set cells 0
  set seen {}
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_full_name $cell] in $seen} continue
    lappend seen [get_full_name $cell]
    incr cells
    if {[string match HB* [get_property $cell ref_name]]} { incr hold_cells }
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set first [lindex $points 0]
  set last [lindex $points end]
  set launch [get_property $first arrival]
  set arrival [get_property $last arrival]
  format "%8.1f %8.1f %8.1f %3d %3d  %s -> %s" [expr {[get_property $path_end slack]}] $launch \
    [expr {$arrival - $launch}] $hold_cells $cells [get_full_name $start] [get_full_name $end]
}

foreach {side scene} {max ss min ff} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  puts "worst: $side at $scene, [llength $paths] paths (ps): slack, launch arrival, data delay, delay cells, cells, start -> end"
  foreach path_end $paths {
    puts "worst: [path_line $path_end]"
  }
}
puts "worst: done"
