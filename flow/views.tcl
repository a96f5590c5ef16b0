# Abstract and timing views of a level, one corner a session
#
# The flow's views (for the top's layout and sign-off) time the layout on the layout tool's own extraction.
# Given VIEWS_SPEF, the parasitics of that file (sign-off's of the same corner) stand in for it, and the
# timing view alone goes to VIEWS_DIR: the hand-off's views, which then time as sign-off does.
source flow/common.tcl
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]

set stage $::env(STAGE)
read_db $build/$stage.odb
set routed [expr {$stage in {droute eco final}}]
# A stage past the tree times its clock as built.
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source_hook
set_wire_parasitics
if {$spef ne ""} {
  if {!$routed} { error "views: parasitics from $spef need a routed stage, not $stage" }
  read_spef $spef
  # Every driver that drives a load must be annotated, or the view would time its net on an estimate. Those
  # left out of the file drive nothing (unread inputs, unused outputs of the tiles and of spare buffers).
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "views: unannotated driver $name is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $outs] > 0} {
        error "views: $name drives [llength $loads] pins and [llength $outs] ports but has no parasitics in $spef"
      }
    }
    incr unloaded
  }
  puts "views: parasitics of $spef, $unloaded unannotated drivers, each without a load"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
report_clock_latency

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views
write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
if {$corner eq "SS" && $spef eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
