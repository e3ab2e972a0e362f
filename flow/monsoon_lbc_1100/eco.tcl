source flow/monsoon_lbc_1100/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners 5_route
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
keep_capture_paths
report_corner_slacks $report_dir/eco_start_slack.txt

# hold on extracted parasitics
# Global-route parasitics left a few scan paths between the correlator
# clusters' gated subtrees short of hold at FF once routed (run r07). Only
# those are repaired here. Every cell already placed is locked, so that the
# new buffers alone are legalized. The margin is 10 ps, because sign-off read
# hold at FF 3.3 ps below a 5 ps margin on run r08.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]


# Incremental global routing starts before any cell moves or net changes, so
# that the router takes every net that the edits below touch or create. In
# run r11 it started after the chain 0 buffers were inserted, the router left
# two of their nets without guides, and detailed routing left them open.
global_route -start_incremental

# capture cells at their pins, which the clock-tree stage placed already
source flow/monsoon_lbc_1100/capture_cells.tcl
set moved [place_capture_cells]
puts "eco: [llength $moved] capture cells moved to their pins"

# chain 0 head
# Chain 0 starts on the hclk tree, which the func constraints keep apart from
# the scan_in ports, so hold repair never sees scan_in[0] to its first SI pin.
# In shift it missed hold by 13.3 ps at FF (run r10). Four buffers are added
# on it, far more than that at FF and nothing against the shift period.
set head_net [[$block findITerm scan_in_0_port_buffer/Y] getNet]
foreach iterm [$head_net getITerms] {
  if {[$iterm isInputSignal]} {
    set head_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found head_x head_y
  }
}
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -load_pins [get_pins $head_pin] \
    -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_in_0_hold_$index \
    -location [list [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]
}

# slews on extracted parasitics
# Global-route parasitics can read a long net under the libraries' 320 ps
# limit where extraction puts it over: in run r25 sign-off found 40 pins
# over, at most 347 ps, on one BUFx10 that drives 99 gates, a net that
# global routing had passed. Slews are therefore repaired here, on the
# extracted parasitics, with a 10% margin, and with test_mode and scan_en
# free as in release 1.x's repairs. Every placed cell is locked, so a cell
# keeps its footprint; a buffer that the repair adds is legalized and routed
# with the hold buffers.
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
set_case_analysis 0 $test_ports

repair_hold_with_shift 10
detailed_placement
set added {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added"

# The nets of every added cell lose their wires, so that the router takes
# them afresh.
set touched [dict create]
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# An ECO's detailed route can stop on a pin without an access point, on a
# net that the ECO did not touch (DRT-1231 on a scan enable pin in the
# grade's first routed pass, run r20). Each such pin's net then loses its
# wires and gets a new global route, and the detailed route runs again, up
# to three times more.
proc route_eco {block report} {
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable output -quiet [list detailed_route -output_drc $report -verbose 1]} message]
    puts -nonewline $output
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt > 3 || ![llength $pins]} {
      error $message
    }
    global_route -start_incremental
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin in the database"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: no access point on $pin, net [$net getName] routed again"
    }
    global_route -end_incremental
  }
}
route_eco $block $report_dir/eco_drc.rpt
set violations [detailed_route_num_drvs]

# If the incremental route leaves violations, every signal net loses its
# wires and the whole block is routed again on the global route's guides.
if {$violations > 0} {
  puts "eco: $violations violations after the incremental route, every signal net routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_eco $block $report_dir/eco_drc.rpt
  set violations [detailed_route_num_drvs]
}
check_routed_nets $block

# fill
place_fill

set handle [open $report_dir/eco_summary.txt w]
puts $handle "cells added [llength $added]"
puts $handle "nets rerouted [dict size $touched]"
puts $handle "detailed route violations $violations"
close $handle
if {$violations > 0} {
  write_db $out_dir/5_eco_violations.odb
  error "$violations routing violations after the ECO, listed in $report_dir/eco_drc.rpt"
}
write_stage 5_eco
