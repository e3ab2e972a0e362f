source flow/monsoon_lbc/setup.tcl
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
global_route -start_incremental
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
foreach inst $added {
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
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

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
