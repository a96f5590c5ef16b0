# Abstract and timing views of a level's final layout, one corner a session
#
# A timing view times the layout on sign-off's parasitics of its corner (VIEWS_SPEF), so that the views that
# the top reads and the ones that the integrator receives time the block as its sign-off does. VIEWS_LEF=1
# writes the abstract as well. Both go to VIEWS_DIR, build/LEVEL/views by default.
source flow/common.tcl

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source_hook
set_wire_parasitics

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  set spef $::env(VIEWS_SPEF)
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
  report_clock_latency
  write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
}

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
