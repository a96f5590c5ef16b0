# The top and its twelve tiles timed as one design, at the slow and fast corners in func
source scripts/corners.tcl

define_corner_scenes $::env(MACRO_LIBS) $::env(MACRO_LIBS)

# The tile's netlist defines mkl_tile, so no view of it is read and the
# top links through to the tile's own cells.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mkl_top
set tiles [get_cells -filter "ref_name == mkl_tile" *]
puts "flat: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances"

# parasitics: scene, instance path (empty for the top) and file
set parasitics $::env(SPEFS)
foreach {scene path file} $parasitics {
  if {$path eq "-"} {
    read_spef -corner $scene $file
  } else {
    read_spef -corner $scene -path $path $file
  }
}

set ::SIGNOFF_MODE func
if {[llength $parasitics] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[llength $parasitics] > 0} {
  set_propagated_clock [all_clocks]
  puts "flat: clocks propagated, parasitics from [expr {[llength $parasitics] / 3}] files"
} else {
  puts "flat: ideal clocks, no parasitics"
}

foreach file $::env(EXTRA_SDC) {
  read_sdc $file
  puts "flat: constraints of $file read after the SDC"
}

foreach scene {ss ff} {
  puts [format "flat: %s setup %.2f tns %.2f hold %.2f" $scene [worst_slack -max -scene $scene] \
    [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 1
puts "flat: done"
