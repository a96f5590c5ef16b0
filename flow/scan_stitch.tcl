# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} { error "scan_stitch: no clock port behind [plain_name $inst]" }
  dict lappend domains $domain $inst
}

set split [expr {$scan_split eq "x" ? 0 : 1}]
set along [expr {1 - $split}]
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set report {}
dict for {domain chains} $scan_chains {
  if {![dict exists $domains $domain]} { error "scan_stitch: no scan flops on $domain" }
  set flops {}
  foreach inst [dict get $domains $domain] {
    lappend flops [concat [centre $inst] [list $inst]]
  }
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count > $chain_count * $scan_max_length} {
    puts "scan_stitch: WARNING $count flops on $domain need more than $chain_count chains of $scan_max_length"
  }

  # Chains take equal shares of the flops across the split axis, in the
  # order of their scan_in pins along it.
  set order {}
  foreach chain $chains {
    lappend order [list [lindex [pin_centre scan_in\[$chain\]] $split] $chain]
  }
  set order [lsort -integer -index 0 $order]
  set flops [lsort -integer -index $split $flops]
  set first 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set last [expr {($k + 1) * $count / $chain_count}]
    set share [lrange $flops $first [expr {$last - 1}]]
    set first $last
    set chain [lindex $order $k 1]

    # Serpentine over bands along the chain, starting at its scan_in pin
    set start [lindex [pin_centre scan_in\[$chain\]] $along]
    set keyed {}
    foreach flop $share {
      set position [lindex $flop $along]
      set distance [expr {abs($position - $start)}]
      set lane [expr {$distance / $band}]
      set across [lindex $flop $split]
      lappend keyed [list $lane [expr {$lane % 2 ? -$across : $across}] [lindex $flop 2]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach entry $keyed { lappend ordered [lindex $entry 2] }

    # Falling-edge flops go first, so that no bit is lost where the edge
    # changes. The chain never ends on a synchronizer's first stage.
    set falling {}
    set rising {}
    foreach inst $ordered {
      if {[regexp {^SDFL} [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    set ordered [concat $falling $rising]
    if {$synchronizer_first_stage ne ""} {
      for {set tail [expr {[llength $ordered] - 1}]} {$tail > 0} {incr tail -1} {
        if {![regexp $synchronizer_first_stage [plain_name [lindex $ordered $tail]]]} break
      }
      set end [lindex $ordered $tail]
      set ordered [lreplace $ordered $tail $tail]
      lappend ordered $end
    }

    # stitch
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach inst $ordered {
      incr position
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low: the tie goes, a buffer drives the port.
    set out_net [port_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set left 0
        foreach other [$inst getITerms] {
          set type [[$other getMTerm] getSigType]
          if {[$other getNet] ne "NULL" && $type ni {POWER GROUND}} { incr left }
        }
        if {$left == 0} { odb::dbInst_destroy $inst }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set end_box [[lindex $ordered end] getBBox]
    $buffer setLocation [$end_box xMin] [$end_box yMin]
    $buffer setPlacementStatus PLACED
    lappend report [list $domain $chain [llength $ordered]]
  }
}
global_connect

foreach domain [dict keys $domains] {
  if {![dict exists $scan_chains $domain]} {
    puts "scan_stitch: WARNING [llength [dict get $domains $domain]] scan flops on $domain have no chain"
  }
}
foreach entry [lsort -integer -index 1 $report] {
  lassign $entry domain chain length
  puts "scan_stitch: chain $chain on $domain, $length flops"
}
