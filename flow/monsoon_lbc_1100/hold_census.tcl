# Hold census of a database after the clock tree: the misses that its hold
# buffers answer, and where those buffers lead. TRIAL_DB names the database
# (4_cts.odb), CENSUS_CORNERS is "fast" (the fast corner alone, as sign-off
# reads it) or "both" (both corners in one session, as the flow repairs),
# and TRIAL_REPORT names the report.
#
# The buffers that hold repair added (named hold*) are first traced to the
# pins that they delay, then removed, and every endpoint within the flow's
# 10 ps hold margin at FF is counted by launching and capturing clock, with
# scan_en free as in the flow's repair. Placement parasitics.
source flow/monsoon_lbc_1100/setup.tcl
source flow/lib/load.tcl
source flow/lib/corners.tcl
set_thread_count $threads

foreach name {TRIAL_DB TRIAL_REPORT CENSUS_CORNERS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(TRIAL_DB)
switch -- $::env(CENSUS_CORNERS) {
  fast { read_timing fast }
  both { read_corners }
  default { error "CENSUS_CORNERS is fast or both, not $::env(CENSUS_CORNERS)" }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# where the hold buffers lead: the first pin past each chain of them
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "$::env(TRIAL_DB) has no hold buffers"
}
# the first pin past each chain of hold buffers, by kind
proc hold_leads {block buffers} {
  set leads [dict create]
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    set class ""
    for {set depth 0} {$depth < 100 && $class eq ""} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
          set next $inst
          continue
        }
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          set class "SRAM input pin"
        } elseif {$pin eq "SI"} {
          set class "scan flop SI"
        } elseif {$pin eq "D"} {
          set class [expr {[string match *pattern_lane* [$inst getName]] ? "pattern lane flop D" : "flop D"}]
        } else {
          set class "logic gate input"
        }
        break
      }
      if {$class eq ""} {
        if {[llength [$net getBTerms]]} {
          set class "output port"
        } elseif {$next eq ""} {
          set class "no load"
        } else {
          set net [[$next findITerm Y] getNet]
        }
      }
    }
    if {$class eq ""} {
      error "[$buffer getName]: no end after 100 hold buffers"
    }
    dict incr leads $class
  }
  return $leads
}
set leads [hold_leads $block $buffers]

# chain lengths: each chain counted from its first buffer (one whose input
# no hold buffer drives), with every hold buffer below it
proc hold_chains {buffers} {
  set lengths [dict create]
  foreach buffer $buffers {
    set first 1
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set first 0
      }
    }
    if {!$first} continue
    set count 0
    set front [list $buffer]
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        incr count
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
            lappend next [$iterm getInst]
          }
        }
      }
      set front $next
    }
    dict incr lengths $count
  }
  return $lengths
}
proc chain_lines {lengths} {
  set lines {}
  set chains 0
  foreach length [lsort -integer [dict keys $lengths]] {
    set count [dict get $lengths $length]
    incr chains $count
    lappend lines [format "  %2d buffers: %5d chains, %5d buffers" $length $count [expr {$length * $count}]]
  }
  return [linsert $lines 0 "$chains chains, by length"]
}
set chains [hold_chains $buffers]

set ::clock_tree_built 1
read_constraints $sdc(func)
remove_buffers {*}[get_cells [lmap buffer $buffers {$buffer getName}]]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    error "hold buffer [$inst getName] left after removal"
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set options [list -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 10]
if {$::env(CENSUS_CORNERS) eq "both"} {
  lappend options -corner fast
}
# the properties are read before any other query, which would update timing
# and free the path ends
set rows {}
foreach path [find_timing_paths {*}$options] {
  set from [get_property $path startpoint_clock]
  set to [get_property $path endpoint_clock]
  lappend rows [list [expr {$from eq "" ? "none" : [get_name $from]}] \
    [expr {$to eq "" ? "none" : [get_name $to]}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
# kind of an endpoint pin
proc endpoint_kind {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return "output port"
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    return "SRAM input pin"
  }
  set port [get_property $pin lib_pin_name]
  if {$port eq "SI"} {
    return "scan flop SI"
  }
  return "flop $port"
}

set counts [dict create]
set kinds [dict create]
foreach row $rows {
  lassign $row from to slack endpoint
  if {$slack < 0} {
    set kind [endpoint_kind $endpoint]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 0.0 0.0]
    }
    lassign [dict get $kinds $kind] count worst total
    dict set kinds $kind [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  set key "$from -> $to"
  if {![dict exists $counts $key]} {
    dict set counts $key [list 0 0.0 0.0 0 $endpoint]
  }
  lassign [dict get $counts $key] count worst total failing worst_end
  incr count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$count == 1 || $slack < $worst} {
    set worst $slack
    set worst_end $endpoint
  }
  dict set counts $key [list $count $worst $total $failing $worst_end]
}

set handle [open $::env(TRIAL_REPORT) w]
puts $handle "hold census of $::env(TRIAL_DB), fast corner, [expr {$::env(CENSUS_CORNERS) eq "fast" ? "fast corner alone" : "both corners loaded"}], placement parasitics"
puts $handle ""
puts $handle "[llength $buffers] hold buffers, by the first pin past their chain"
foreach class [lsort [dict keys $leads]] {
  puts $handle [format "  %-24s %6d" $class [dict get $leads $class]]
}
puts $handle [join [chain_lines $chains] "\n"]
puts $handle ""
puts $handle "endpoints within the 10 ps hold margin with the hold buffers removed (ps)"
puts $handle [format "  %-24s %9s %8s %8s %10s  %s" "launch -> capture" endpoints failing worst "TNS" "worst endpoint"]
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $counts $key] count worst total failing worst_end
  puts $handle [format "  %-24s %9d %8d %8.1f %10.1f  %s" $key $count $failing $worst $total $worst_end]
}
puts $handle ""
puts $handle "failing endpoints by kind (ps)"
puts $handle [format "  %-24s %9s %8s %10s" kind failing worst TNS]
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count worst total
  puts $handle [format "  %-24s %9d %8.1f %10.1f" $kind $count $worst $total]
}

# With CENSUS_REPAIR=1, hold is then repaired again as the flow does (10 ps
# margin, scan_en free) in this session's corners, and the new buffers are
# counted by where they lead. Set against the other corner setting, this
# gives the buffers that only the two-corner latency error costs. The repair
# takes the flow's cells (set_dont_use), as the flow's does.
if {[info exists ::env(CENSUS_REPAIR)] && $::env(CENSUS_REPAIR) eq "1"} {
  # the flow's cell list: without it the repair takes the HB4xp67 delay
  # cells that the flow bars, and the counts do not compare with the flow's
  set_dont_use $dont_use
  repair_hold_with_shift 10
  set repaired {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend repaired $inst
    }
  }
  set again [hold_leads $block $repaired]
  puts $handle ""
  puts $handle "[llength $repaired] hold buffers from a repair in this session (10 ps margin), by the first pin past their chain"
  foreach class [lsort [dict keys $again]] {
    puts $handle [format "  %-24s %6d" $class [dict get $again $class]]
  }
  puts $handle [join [chain_lines [hold_chains $repaired]] "\n"]
  set options [list -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  if {$::env(CENSUS_CORNERS) eq "both"} {
    lappend options -corner fast
  }
  puts $handle "endpoints failing hold at FF after that repair: [llength [find_timing_paths {*}$options]]"
}
close $handle
puts "hold census written to $::env(TRIAL_REPORT)"
