# Clock tree of a level at one corner: skew, latency and the arrival at every sink
source scripts/corners.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set corner $::env(CORNER)
read_corner $corner $::env(MACRO_LIBS)

read_def $::env(DEF)

# The tree is built, so the SDC's port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock: parasitics from $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement"
}

report_clock_skew -include_internal_latency
report_clock_skew -hold -include_internal_latency
report_clock_latency -include_internal_latency

# Sinks: register clock pins and the clock pins of macros, each with its
# early and late arrival, its slew, and whether the clock port drives it
# with no buffer between.
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin }
  }
}
set on_port [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      dict set on_port [string map {\\ ""} $pin_name] 1
    }
  }
}

set out [open $::env(ARRIVALS) w]
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set direct [dict exists $on_port $name]
  foreach clock [get_property $pin clocks] {
    puts $out [join [list [get_name $clock] $name $cell $direct $early $late [get_property $pin slew_max_rise]] "\t"]
  }
}
close $out
puts "clock: arrivals in $::env(ARRIVALS)"
