# Scan flops in place of plain ones, enable tied to scan_en
set block [ord::get_db_block]
set db [ord::get_db]

# ASAP7's SDFH and SDFL have QN only, like the DFFHQN and DFFLQN they replace,
# so D to QN keeps its sense and the chains invert at every stage. Flops
# with an asynchronous set or reset have no scan twin and stay out.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name]} { lappend kept [$inst getName] }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[regexp $pattern [plain_name $inst]]} { set excluded 1 }
  }
  if {$excluded} { lappend kept $name; continue }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { lappend kept $name; continue }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, [llength $kept] kept, such as [lrange $kept 0 4]"
