# The top and its twelve tiles timed as one design, at the slow and fast corners in func
source scripts/corners.tcl

read_corner_libraries $::env(MACRO_LIBS) $::env(MACRO_LIBS)

# The tile's netlist defines mkl_tile, so no view of it is read and the
# top links through to the tile's own cells.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mkl_top
set tiles [get_cells -filter "ref_name == mkl_tile" *]
puts "flat: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances"

# parasitics: scene, instance path (empty for the top) and file, each read
# into the parasitics named after its scene
set parasitics $::env(SPEFS)
foreach {scene path file} $parasitics {
  if {$path eq "-"} {
    read_spef -name $scene $file
  } else {
    read_spef -name $scene -path $path $file
  }
}
define_corner_scenes [expr {[llength $parasitics] > 0}]

# Every driver that has a load must be annotated; outputs that drive nothing
# have no net in the SPEF.
if {[llength $parasitics] > 0} {
  foreach scene {ss ff} {
    # The body runs inside the capturing procedure, so it takes the scene's name as a word, and an error
    # there leaves the text empty: the count line below is then missing.
    set text {}
    set failed [catch {with_output_to_variable text [list report_parasitic_annotation -name $scene -report_unannotated]}]
    if {$failed || ![regexp {Found \d+ unannotated drivers} $text]} {
      puts "flat: $scene parasitics not reported"
      continue
    }
    set missing 0
    set example {}
    foreach line [split $text "\n"] {
      # the report lists one driver a line, indented: a pin or a top port
      if {![regexp {^ +(\S+)$} $line -> name]} continue
      # a pin, or else a top input port and the net of its name
      set pins [get_pins -quiet $name]
      if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net {}
      }
      if {$net in {"" NULL}} continue
      set loads [lmap pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { set pin } else continue
      }]
      set outputs [lmap port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { set port } else continue
      }]
      if {[llength $loads] + [llength $outputs] > 0} {
        incr missing
        if {$example eq ""} { set example $name }
      }
    }
    puts "flat: $scene parasitics, $missing loaded drivers unannotated $example"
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
