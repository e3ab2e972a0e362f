# A unit is the leading name of an instance path without its index, such as
# g_pattern_lane for g_pattern_lane[2].u_pattern_lane.x. Registers of the top
# itself belong to top, and a cell without a name of its own gets none here.
proc leading_name {name} {
  set name [string map {\\ {}} $name]
  if {[string first . $name] < 0} {
    return [expr {[string match {*$_*} $name] ? "top" : ""}]
  }
  regsub {\[\d+\]$} [lindex [split $name .] 0] {} first
  return $first
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Flops, clock gates and macros keep the unit of their name, and after clock
# tree synthesis every cell that drives a clock net is in the clock tree.
# Synthesis names only registers, so each other cell takes the unit of the
# nearest named cell that it drives, searched breadth first from the named
# cells. A cell that reaches none, because it drives only output ports, is
# left out of the result.
proc cell_units {block} {
  set unit [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    if {![$master isBlock] && [drives_clock $inst]} {
      dict set unit $inst clock
      continue
    }
    set name [leading_name [$inst getName]]
    if {$name ne ""} {
      dict set unit $inst $name
      lappend queue $inst
    }
  }

  set seen_nets [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set name [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen_nets $net] || [$net getSigType] ni {SIGNAL RESET}} continue
      dict set seen_nets $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $unit $source] || [[$source getMaster] isBlock]} continue
        dict set unit $source $name
        lappend queue $source
      }
    }
  }
  return $unit
}

if {![info exists ::env(UNIT_NETLIST)]} {
  return
}

# count of a netlist
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
source flow/lib/load.tcl
read_physical
read_verilog $::env(UNIT_NETLIST)
link_design $design
set block [ord::get_db_block]
set unit [cell_units $block]

# A cell whose direct loads lie in more than one unit is counted as shared,
# which bounds how far the split between units can be off.
set kinds {flops {DFF* SDF* DHL* DLL* ICG*} buffers {BUF* HB* INV*}}
set counts [dict create]
set flop_inverters 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
  set name [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unattributed"}]
  set kind logic
  foreach {label patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set kind $label
      }
    }
  }
  dict incr counts $name,cells
  dict incr counts $name,$kind

  if {$kind eq "flops"} continue
  if {[string match INV* [$master getName]]} {
    set input [[$inst findITerm A] getNet]
    foreach driver [expr {$input eq "NULL" ? {} : [$input getITerms]}] {
      if {[$driver isOutputSignal] && [string match DFF* [[[$driver getInst] getMaster] getName]]} {
        incr flop_inverters
      }
    }
  }
  set load_units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set target [$load getInst]
      if {[$load isInputSignal] && [dict exists $unit $target]} {
        lappend load_units [dict get $unit $target]
      }
    }
  }
  if {[llength [lsort -unique $load_units]] > 1} {
    dict incr counts $name,shared
  }
}

set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set columns {cells flops buffers logic shared}
set lines [list "cells by unit of $::env(UNIT_NETLIST), from scripts/cells_by_unit.tcl" ""]
lappend lines [format "%-16s %8s %8s %8s %8s %8s" unit cells flops buffers logic shared]
set totals [lrepeat [llength $columns] 0]
foreach name [lsort -command {apply {{a b} {expr {[dict get $::counts $b,cells] - [dict get $::counts $a,cells]}}}} $units] {
  set row [lmap column $columns {expr {[dict exists $counts $name,$column] ? [dict get $counts $name,$column] : 0}}]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  lappend lines [format "%-16s %8d %8d %8d %8d %8d" $name {*}$row]
}
lappend lines [format "%-16s %8d %8d %8d %8d %8d" total {*}$totals]
lappend lines "" "flops include clock gates, buffers include inverters" \
  "$flop_inverters inverters are driven straight from a flop"
set handle [open $::env(UNIT_TABLE) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
