# Exceptions are recorded as the constraints are read, with their objects
# already found, so that each can be tested for a path afterwards.
set recorded_exceptions {}

proc record_exception {command operation} {
  lappend ::recorded_exceptions $command
}

proc watch_exceptions {} {
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    trace add execution $command enter record_exception
  }
}

proc check_exceptions {} {
  set missing 0
  foreach command $::recorded_exceptions {
    set query {}
    foreach flag {-from -to -through} {
      set at [lsearch -exact $command $flag]
      if {$at >= 0} {
        dict set query $flag [lindex $command [expr {$at + 1}]]
      }
    }
    set paths [find_timing_paths {*}$query -path_delay min_max -group_path_count 1 -endpoint_path_count 1 -unconstrained]
    if {![llength $paths]} {
      set names {}
      dict for {flag objects} $query {
        set labels {}
        foreach object $objects {
          if {[catch {get_full_name $object} label]} {
            set label [get_name $object]
          }
          lappend labels $label
        }
        lappend names $flag $labels
      }
      puts "no path: [lindex $command 0] $names"
      incr missing
    }
  }
  if {$missing} {
    error "$missing timing exceptions match no path"
  }
  puts "exceptions: [llength $::recorded_exceptions] checked, each matches a path"
}

# unconstrained endpoints, unclocked registers, ports without a delay,
# combinational loops and broken generated clocks
proc check_constraints {{report ""}} {
  tee -variable log -quiet {check_setup -verbose}

  # A port that a generated clock is defined on carries that clock, not data,
  # so it is taken out of the missing-delay and unconstrained-endpoint lists,
  # as sign-off does.
  set clock_ports {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]]} {
        lappend clock_ports $name
      }
    }
  }
  set sections {}
  foreach line [split [string trim $log] \n] {
    if {[regexp {^Warning: There (is|are) \d+ |^\[(WARNING|ERROR) } $line]} {
      lappend sections [list $line]
    } elseif {[llength $sections] && [regexp {^  \S} $line]} {
      lset sections end [concat [lindex $sections end] [list $line]]
    } elseif {[string trim $line] ne ""} {
      error "check_setup: unparsed line '$line'"
    }
  }
  set kept {}
  foreach section $sections {
    set lines [lassign $section header]
    if {[regexp {output ports? missing set_output_delay|unconstrained endpoints?} $header]} {
      set lines [lmap line $lines {
        if {[string trim $line] in $clock_ports} continue
        set line
      }]
      if {![llength $lines]} continue
      regsub {\d+} $header [llength $lines] header
    }
    lappend kept $header {*}$lines
  }
  set log [join $kept \n]

  if {$report ne ""} {
    set handle [open $report w]
    puts $handle [expr {$log eq "" ? "check_setup: no unconstrained endpoint, unclocked register, missing port delay, loop or clock fault" : $log}]
    close $handle
  }
  if {$log ne ""} {
    puts $log
    error "check_setup found constraint problems"
  }
  puts "constraints: check_setup is clean"
}

proc check_macros {min_gap} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set all [macros]
  foreach inst $all {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach other $all {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [plain_name $other]"
      }
    }
  }
  foreach gap [narrow_gaps $min_gap] {
    lassign $gap x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend faults "channel [microns $x1] [microns $y1] [microns $x2] [microns $y2] is narrower than $min_gap um and not blocked"
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $all] placed legally"
}

proc macro_supply_layers {} {
  set layers {}
  foreach inst [macros] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  return [lsort -unique $layers]
}

proc check_supplies {nets args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  # each macro must have grid vias landing on its own supply pins
  set pin_layers [macro_supply_layers]
  foreach net $nets {
    set landings {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach pin_layer $pin_layers {
          if {[[$via getBottomLayer] getName] eq $pin_layer} {
            lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach inst [macros] {
      set area [$inst getBBox]
      set found 0
      foreach landing $landings {
        lassign $landing x1 y1 x2 y2
        if {$x1 >= [$area xMin] && $x2 <= [$area xMax] && $y1 >= [$area yMin] && $y2 <= [$area yMax]} {
          set found 1
          break
        }
      }
      if {!$found} {
        puts "no $net via on the pins of [plain_name $inst]"
        incr open
      }
    }
  }
  foreach net $nets {
    if {[catch {tee -variable log -quiet [list check_power_grid -net $net {*}$args]} message]} {
      puts $message
      incr open
    } elseif {[regexp {\[(WARNING|ERROR) PSM} $log]} {
      puts $log
      incr open
    }
  }
  if {$open} {
    error "$open supply faults"
  }
  puts "supplies: every supply pin connected, every macro reached by the grid, [join $nets { and }] pass check_power_grid"
}

# Every signal net with more than one pin has wire. The router reports no
# violation on a net that it never took (run r11: two ECO nets left without
# guides), so the stage checks its result itself and stops on an open net.
proc check_routed_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets with more than one pin have no wire: [lrange $open 0 9]"
  }
  puts "routed nets: every signal net with more than one pin has wire"
}
