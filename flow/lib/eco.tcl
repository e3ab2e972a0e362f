# instances by name, and registers also by their name in the reference
# netlist, without the suffix that synthesis appends
proc eco_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    dict set registers $name $inst
    set cut [string first \$ $name]
    if {$cut > 0} {
      dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
  return $registers
}

proc eco_register {registers name} {
  if {![dict exists $registers $name]} {
    error "eco: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  foreach net [$block getNets] {
    if {[plain_name $net] eq $name} {
      return $net
    }
  }
  error "eco: no net $name in the database"
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Removes the fill cells that overlap a window around any of the given
# points, in one pass over the fill.
proc eco_clear_fill {points half_width half_height} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width &&
          [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# The chain element that a scan net feeds, found through buffers and
# inverters: a scan flop's SI, a lockup latch's D or a scan_out port buffer.
proc eco_scan_successor {net} {
  set inverted 0
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[string match scan_out_*_port_buffer [$inst getName]]} {
        lappend found [list end $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [eco_pin_net $inst Y] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [eco_pin_net $inst Y] [expr {1 - $parity}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: scan net [plain_name $net] reaches [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# Traces every chain from its scan_in port through the database and writes
# the chain list in the format of the stitching step.
proc eco_write_scan_chains {chains report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set inversions 0
    set lines {}
    set previous_root ""
    while 1 {
      lassign [eco_scan_successor $net] kind inst parity
      set inversions [expr {$inversions + $parity}]
      if {$kind eq "end"} break
      if {$kind eq "flop"} {
        set root [scan_clock_root $inst]
        lappend lines "  flop [plain_name $inst] $root"
        incr flops
        incr inversions
        set net [eco_pin_net $inst QN]
      } else {
        lappend lines "  latch [$inst getName] $previous_root"
        incr latches
        set net [eco_pin_net $inst Q]
        continue
      }
      set previous_root $root
    }
    set end_port [[[$inst findITerm Y] getNet] getBTerms]
    if {[[lindex $end_port 0] getName] ne "scan_out\[$chain\]"} {
      error "eco: chain $chain ends at [[lindex $end_port 0] getName]"
    }
    puts $handle "chain $chain flops $flops latches $latches inversions [expr {$inversions % 2}]"
    puts $handle [join $lines \n]
  }
  close $handle
}

# Chain members by name from a chain list, each with its clock root and
# whether a flop of the same root feeds it directly.
proc eco_read_scan_chains {path} {
  set chains [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain {}
      set previous ""
    } elseif {[regexp {^  flop (\S+) (\S+)$} $line -> name root]} {
      dict lappend chains $chain [list $name $root [expr {$previous eq "flop $root"}]]
      set previous "flop $root"
    } elseif {[regexp {^  latch } $line]} {
      set previous latch
    } else {
      close $handle
      error "eco: unread line in $path: $line"
    }
  }
  close $handle
  return $chains
}

proc eco_min_slack {pin corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner]
  if {![llength $paths]} {
    error "eco: no hold path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Buffers are put ahead of a pin until its hold slack at the fast corner
# reaches the margin, in the shift and functional modes alike.
proc eco_repair_pin_hold {pin margin prefix limit} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  lassign [eco_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  set slack [eco_min_slack $pin fast]
  while {$slack < $margin} {
    if {$added == $limit} {
      error "eco: $pin still has $slack ps of hold slack after $added buffers"
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${prefix}_$added \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr added
    set slack [eco_min_slack $pin fast]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $pin hold slack [format %.1f $slack] ps at the fast corner, $added buffers"
  return $added
}
