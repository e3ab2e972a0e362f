# Swaps every DFFHQN flop for the SDFH of the same drive and flavour. Both
# have only QN with the same polarity, so D, CLK and QN move across as they
# are. SE goes to the enable port and SI to a tie cell until the chains are
# stitched. Flops under the exempt instance paths keep their cell.
proc replace_scan_flops {exempt_file enable_port tie_cell tie_pin} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set handle [open $exempt_file]
  set exempt [split [string trim [read $handle]] \n]
  close $handle

  set enable [[$block findBTerm $enable_port] getNet]
  set tie_net [odb::dbNet_create $block scan_tie]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
  [$tie findITerm $tie_pin] connect $tie_net

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match DFF* $cell]} continue
    set name [plain_name $inst]
    set skip 0
    foreach prefix $exempt {
      if {[string first "$prefix." $name] == 0} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      error "$name ($cell) has no scan twin and is not exempt"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set escaped [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $escaped]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    [$twin findITerm SI] connect $tie_net
    incr swapped
  }
  puts "scan: $swapped flops replaced, $kept exempt"
  return $swapped
}

# the port or cell output that a flop's clock traces back to, through
# buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return "[plain_name $cell]/[[$driver getMTerm] getName]"
    }
  }
  return undriven
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders instances in stripes from south to north, alternately from west to
# east and back, so that neighbours in the list lie close together.
proc scan_serpentine {insts stripe} {
  set rows [dict create]
  foreach inst $insts {
    lassign [scan_location $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A synchronizer's first stage is a flop of its stage register whose D does
# not come from that register. A multi-bit synchronizer has one per bit.
proc scan_first_stage {inst} {
  if {![regexp {^(.*_sync)\.stage\[} [plain_name $inst] -> scope]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [expr {[string first "$scope.stage\[" [plain_name $driver]] != 0}]
  }
  return 1
}

# Moves an input pin from its net to another, and removes a tie cell that
# is left driving nothing.
proc scan_reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set rest [$old getITerms]
  if {[llength $rest] == 1 && [string match TIE* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $rest 0] getInst]
    odb::dbNet_destroy $old
  }
}

# a buffer from net input to net output, placed at the port
proc scan_port_buffer {port master name input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Moves the last flop of a list that is not a synchronizer's first stage to
# the end, so that no first stage ends the list.
proc scan_end_off_first_stage {members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![scan_first_stage [lindex $members $index]]} break
  }
  if {$index == $last} {
    return $members
  }
  set moved [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $moved]]
}

# Stitches every scan flop into the given number of chains by placement.
# Each clock tree is ordered on its own and the trees follow one another, so
# a chain changes tree at most where one tree's flops run out. A lockup latch,
# open while the launching clock is low, is put wherever a chain changes tree.
# No chain or tree ends on the first stage of a synchronizer, which would
# then feed the port or a lockup latch.
proc stitch_scan_chains {chains latch_cell buffer_cell stripe report} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend trees [scan_clock_root $inst] $inst
  }
  set order {}
  set sizes {}
  foreach root [lsort [dict keys $trees]] {
    lappend sizes [list $root [llength [dict get $trees $root]]]
  }
  foreach entry [lsort -integer -index 1 $sizes] {
    lappend order {*}[scan_end_off_first_stage [scan_serpentine [dict get $trees [lindex $entry 0]] [dbu $stripe]]]
  }
  set total [llength $order]
  puts "scan: $total flops in [dict size $trees] clock trees: [join [lsort -integer -index 1 $sizes] {, }]"

  set handle [open $report w]
  set start 0
  set latch_master [$db findMaster $latch_cell]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    set members [scan_end_off_first_stage $members]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    scan_port_buffer $port $buffer_cell scan_in_${chain}_port_buffer [$port getNet] $net
    set previous ""
    set latches 0
    set lines {}
    foreach inst $members {
      set root [scan_clock_root $inst]
      if {$previous ne "" && $root ne [scan_clock_root $previous]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        lassign [scan_location $previous] x1 y1
        lassign [scan_location $inst] x2 y2
        $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        $latch setPlacementStatus PLACED
        set net [scan_output_net $latch Q]
        lappend lines "  latch [$latch getName] [scan_clock_root $previous]"
        incr latches
      }
      scan_reconnect [$inst findITerm SI] $net
      set net [scan_output_net $inst QN]
      lappend lines "  flop [plain_name $inst] $root"
      set previous $inst
    }

    # The RTL ties every scan_out to one constant, so each port gets a net
    # and an output buffer of its own here.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
    scan_port_buffer $port $buffer_cell scan_out_${chain}_port_buffer $net $port_net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts $handle "chain $chain flops [llength $members] latches $latches inversions [expr {[llength $members] % 2}]"
    puts $handle [join $lines \n]
  }
  close $handle
  puts "scan: $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops"
}
