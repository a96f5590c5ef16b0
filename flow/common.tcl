# Kit, corners and parasitics shared by every stage

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/$level.tcl

# Reconvergence credit on, so that derates count only where two clock paths part
set ::sta_crpr_enabled 1

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef [lindex $macro 1]
}

# Liberty of one corner, since every view and report here is judged one
# corner at a time (several loaded mix the clock-to-output of the views)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set library_groups {AO_%v_%c_nldm_211120.lib.gz INVBUF_%v_%c_nldm_220122.lib.gz OA_%v_%c_nldm_211120.lib.gz
  SEQ_%v_%c_nldm_220123.lib SIMPLE_%v_%c_nldm_211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach group $library_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list %v $vt %c $corner] $group]
  }
}
foreach macro $macro_masters {
  read_liberty [string map [list %corner [string tolower $corner]] [lindex $macro 2]]
}

# cells kept out of every step
set_dont_use $dont_use_cells

# wire parasitics
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis, so they get the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

proc routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_centre {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

# The tool's own settings of the stage, from the file that the make include
# names, at top level so that they see the flow's variables
proc source_hook {} {
  if {[info exists ::env(HOOK)] && $::env(HOOK) ne ""} {
    puts "hook: $::env(HOOK)"
    uplevel #0 [list source $::env(HOOK)]
  }
}

# Electrical repair with scan_en free. The case analysis that holds it in func
# hides the slews of its tree, which sign-off checks without it, and a long
# leaf of the tree read 108 ps here against 363 ps there. The enable is held
# at 0 again after, as the SDC holds it in func, the mode that the flow times.
# Slews keep 5% in hand, since sign-off's extraction at SS read delay cells
# at SRAM inputs 3% slower than the flow's.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_en]
}
