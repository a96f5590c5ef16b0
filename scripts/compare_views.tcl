# Interface timing of one level at one corner, from its view or from its layout
#   LEVEL, CORNER (SS, TT, FF), SOURCE (view, layout), CLOCKS ({clock period} pairs),
#   SAMPLE ({port clock figures} triples), TRANSITION, LOAD;
#   DERATES (sdc, none), SDC (the level's, for its derates), MACRO_LIBS;
#   view: VIEW, WRAPPER; layout: NETLIST, SPEF
source [file dirname [info script]]/corners.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set source $::env(SOURCE)

# Design
# The view needs a wrapper to be a cell of, while the layout is timed as its own top: read_spef -path leaves
# the nets of the block's ports unannotated, since their drivers and loads sit on both sides of the boundary.
if {$source eq "view"} {
  foreach file $::env(MACRO_LIBS) {
    read_liberty $file
  }
  read_liberty $::env(VIEW)
  read_verilog $::env(WRAPPER)
  link_design ${level}_wrapper
} elseif {$source eq "layout"} {
  read_corner $corner $::env(MACRO_LIBS)
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
} else {
  error "SOURCE must be view or layout, not $source"
}

# Parasitics
# A driver without parasitics counts only if it has a load: tie cells and spare outputs have no net in the SPEF.
if {$source eq "layout"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation report"
  }
  set loaded 0
  set section none
  foreach line [split $text "\n"] {
    if {[string match "Found * partially*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
      if {$net eq ""} continue
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr loaded
      }
    }
  }
  puts "views: annotation $loaded $partial"
}

# Derates
# The level's own derates, read from its SDC into both sessions, since the views were written under them.
# The view holds them in its setup and hold tables but not in its delays, which the integrator's
# cell-delay derate scales as it does here. The macros' Liberty is read in both sessions so that a
# derate on their cells never falls back to every cell.
if {$::env(DERATES) eq "sdc"} {
  set stream [open $::env(SDC)]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {[regexp {^set (\w+) \[get_lib_cells } $line -> name]} {
      eval $line
      if {![llength [set $name]]} { error "no cells for '$line'" }
      puts "views: derate $line"
    } elseif {[regexp {^set_timing_derate } $line]} {
      eval $line
      puts "views: derate $line"
    }
  }
}

# Wrapper constraints, the same for view and layout
foreach {clock period} $::env(CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
# scan_en is held low in func, as the SDC holds it.
set_case_analysis 0 [get_ports scan_en]
set_input_transition $::env(TRANSITION) [all_inputs]
set_load $::env(LOAD) [all_outputs]
set sample $::env(SAMPLE)
foreach {port clock figures} $sample {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay -clock $clock 0 -add_delay $object
  } else {
    set_output_delay -clock $clock 0 -add_delay $object
  }
}

# Each figure must come from its own clock alone, so the clocks are unrelated, as in the SDC. Paths from an input
# port straight to an output port (frst_n to hreadyout) are not an output's clock-to-output time.
foreach {from _} $::env(CLOCKS) {
  foreach {to _} $::env(CLOCKS) {
    if {$from ne $to} {
      set_false_path -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
set_false_path -from [all_inputs -no_clocks] -to [all_outputs]

# Figures
# Setup and hold are requirements at the port against the clock port's launching edge, so that the view's
# check at its pin and the layout's at a register compare: the path's arrival past the required time moved
# back by one period for setup, and the required time past the arrival for hold. Recovery and removal at an
# asynchronous clear are worked out in the same way. Outputs give their arrival.
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $paths 0]
}

foreach {port clock figures} $sample {
  set object [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  if {[get_property $object direction] eq "input"} {
    foreach figure $figures {
      set side [expr {$figure in {setup recovery} ? "max" : "min"}]
      set path [worst_path $side -from $object -to [get_clocks $clock]]
      if {$path eq ""} {
        puts "views: none $figure $port $clock"
        continue
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set slack [get_property $path slack]
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      set value [expr {$side eq "max" ? $arrival - ($required - $period) : $required - $arrival}]
      puts [format "views: %s %s %s %.3f required %.3f arrival %.3f end %s check %s" $figure $port $clock $value \
        $required $arrival [get_full_name [get_property $path endpoint]] [$path check_role]]
    }
  } else {
    foreach side $figures {
      set path [worst_path $side -from [get_clocks $clock] -to $object]
      if {$path eq ""} {
        puts "views: none $side $port $clock"
        continue
      }
      set points [get_property $path points]
      set arrival [get_property [lindex $points end] arrival]
      puts [format "views: %s %s %s %.3f required - arrival %.3f start %s" $side $port $clock $arrival $arrival \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}
puts "views: done"
