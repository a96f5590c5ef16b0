# Inputs of a level's power breakdown, written for scripts/power_breakdown.py.
# It reads the database, parasitics, loads and activity of one sign-off power
# run and writes, into OUT:
#   nets.tsv       each signal net: its drivers and its loads (instance/pin, or port)
#   sequential.tsv each register, clock gate and macro: its power as annotated,
#                  its power with every pin but the clock at rest, and the
#                  toggle rates of its clock pin and outputs
#   clock_nets.tsv each net of the clock network, from the ports in CLOCK_PORTS
#                  through buffers, inverters and clock gates: its pin and wire
#                  capacitance

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
# the activity file keeps its values in a namespace of its own
namespace eval ::so {}
source $::env(ACTIVITY)
set scene [sta::cmd_scene]
set started [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }
set out $::env(OUT)
set block [ord::get_db_block]

proc clean {name} { return [string map {\\ {}} $name] }

# connectivity
set stream [open $out/nets.tsv w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[clean [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { lappend drivers $name } else { lappend loads $name }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" } else { lappend loads "port:[$bterm getName]" }
  }
  puts $stream "[clean [$net getName]]\t[join $drivers { }]\t[join $loads { }]"
  incr count
}
close $stream
puts "breakdown: $count nets, [elapsed]"

# registers, clock gates and macros
set sequential {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell] || [string match fakeram* $cell]} { lappend sequential $inst }
}
# Every read of an activity after a change recomputes them all, so all are
# read first and then changed together.
set clock_pin_names {CLK clk}
set rows [dict create]
set at_rest {}
foreach inst $sequential {
  set name [clean [get_full_name $inst]]
  set clock_density 0
  set output_density 0
  foreach pin [get_pins -of_objects $inst] {
    set activity [get_property $pin activity]
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in $clock_pin_names} {
      set clock_density [lindex $activity 0]
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set output_density [expr {max($output_density, [lindex $activity 0])}]
    }
    lappend at_rest [list $pin [lindex $activity 1]]
  }
  dict set rows $name [list [get_property $inst ref_name] {*}[sta::instance_power $inst $scene] $clock_density $output_density]
}
# every pin but the clock at rest, at its annotated level
foreach item $at_rest {
  lassign $item pin duty
  sta::set_power_pin_activity $pin 0 $duty
}
set stream [open $out/sequential.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_density\toutput_density\trest_internal_w\trest_switching_w\trest_total_w"
foreach inst $sequential {
  set name [clean [get_full_name $inst]]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $stream [join [list $name {*}[dict get $rows $name] $internal $switching $total] \t]
}
close $stream
puts "breakdown: [llength $sequential] registers, clock gates and macros, [elapsed]"

# clock network: from the clock ports through buffers, inverters and clock gates
set stream [open $out/clock_nets.tsv w]
puts $stream "net\tdriver\tpin_pf\twire_pf"
set pending {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { puts "breakdown: no clock port $port"; exit 1 }
  lappend pending [list [$bterm getNet] "port:$port"]
}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net driver
  set name [clean [$net getName]]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set text {}
  with_output_to_variable text [list report_net -digits 6 $name]
  if {![regexp {Pin capacitance:\s*([0-9.eE+]+)} $text -> pin] || ![regexp {Wire capacitance:\s*([0-9.eE+]+)} $text -> wire]} {
    puts "breakdown: report_net of $name not read"
    exit 1
  }
  puts $stream "$name\t$driver\t$pin\t$wire"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [list [$other getNet] [clean [$inst getName]]] }
    }
  }
}
close $stream
puts "breakdown: [dict size $seen] clock nets, [elapsed]"
puts "breakdown: done"
