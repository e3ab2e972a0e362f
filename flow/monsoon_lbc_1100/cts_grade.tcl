# The grade's setup repair in release 1.x's clock-tree stage, in place of its
# single repair_timing call there (released_stage.tcl puts it in). Hold
# repair and detailed placement follow as released.

# standard-cell and tap area in um2, as report_cell_area counts it
proc grade_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# master of every standard cell and tap, by instance
proc grade_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    dict set masters $inst [$master getName]
  }
  return $masters
}

proc grade_master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Area that one snapshot's cells changed by to the next: the net change of
# the cells in both (resizing and Vt), the cells only in the later one
# (added) and the cells only in the earlier one (removed).
proc grade_area_change {earlier later} {
  set resized 0.0
  set added 0.0
  set removed 0.0
  dict for {inst name} $later {
    if {[dict exists $earlier $inst]} {
      set before [dict get $earlier $inst]
      if {$before ne $name} {
        set resized [expr {$resized + [grade_master_area $name] - [grade_master_area $before]}]
      }
    } else {
      set added [expr {$added + [grade_master_area $name]}]
    }
  }
  dict for {inst name} $earlier {
    if {![dict exists $later $inst]} {
      set removed [expr {$removed + [grade_master_area $name]}]
    }
  }
  return [list $resized $added $removed]
}

# Setup: the grade closes setup by Vt first. LVT and SLVT cells share
# footprints, so a swap costs no area against the utilization band. Release
# 1.x's repair then takes what the swaps left. The area after each step is
# reported.
report_cell_area $report_dir/cts_area_tree.txt
set grade_area_tree [grade_cell_area]
set grade_masters_tree [grade_masters]
repair_timing -setup -sequence vt_swap -setup_margin 40 -repair_tns 100 -max_utilization 75
report_cell_area $report_dir/cts_area_vt.txt
report_corner_slacks $report_dir/cts_vt_slack.txt
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 75
report_cell_area $report_dir/cts_area_setup.txt
set grade_area_setup [grade_cell_area]
set grade_masters_setup [grade_masters]

# Sizing offset: the area that the two repairs took by upsizing is
# recovered off the critical cones. repair_timing -recover_power downsizes
# cells, or moves them to a slower Vt, on paths with slack, and then a
# Vt-only repair brings every path back to the 40 ps margin, which costs no
# area. The report counts the upsizing, the buffers that the released
# repair adds and the recovered area apart.
#
# The recovery lets paths fall to the worst slack of the session. With both
# corners loaded, the pattern outputs read up to 110 ps short here against
# the forwarded clock, whose latency the two corners mix (run r19's trial
# and this stage's reports); sign-off, one corner at a time, passes them.
# Their cones are therefore kept out of the recovery, and their outputs are
# cut from it while it runs, so that the floor is the real worst slack.
set grade_pattern_ports [get_ports pat_*]
set grade_kept {}
foreach cell [get_cells [get_fanin -to $grade_pattern_ports -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  # the fan-in of a port also names the top cell, which has no instance
  if {$inst eq "NULL"} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend grade_kept $inst
  }
}
# The cells on the ports' nets are kept out too: their drive and load are
# what the hand-off models give a chip, and the grade is a drop-in for
# release 1.1. In run r26 the recovery took coef_rx_valid's output buffer
# down to BUFx2, whose 23 fF limit halved the model's load index, and the
# hand-off's check found the earliest clock-to-output 14.5 ps after the
# latest at 46 fF (run r27).
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend grade_kept $inst
    }
  }
}
set_false_path -to $grade_pattern_ports
set grade_before [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  dict set grade_before $inst [list $cell [[$inst getMaster] getName]]
}
repair_timing -recover_power 100 -setup_margin 40
report_cell_area $report_dir/cts_area_recovered.txt

# The recovery judges slews on placement parasitics. Global routing adds
# wire to long nets, and in run r24 it left 101 slew misses after the
# recovery (1 without it), whose repair took 225 buffers and gave back more
# area than the recovery had saved. A changed cell whose output slew at SS
# now exceeds 60% of the libraries' 320 ps limit therefore gets its former
# cell back.
set grade_slew_limit [expr {0.6 * 320.0}]
set grade_changed 0
set grade_reverted 0
dict for {inst entry} $grade_before {
  lassign $entry cell before
  if {[[$inst getMaster] getName] eq $before} continue
  incr grade_changed
  set slew 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > $grade_slew_limit} {
    replace_cell $cell $before
    incr grade_reverted
  }
}
report_cell_area $report_dir/cts_area_reverted.txt
report_corner_slacks $report_dir/cts_recovered_slack.txt
repair_timing -setup -sequence vt_swap -setup_margin 40 -repair_tns 100 -max_utilization 75
unset_path_exceptions -to $grade_pattern_ports
foreach inst $grade_kept {
  $inst setDoNotTouch 0
}
report_cell_area $report_dir/cts_area_offset.txt
set grade_area_offset [grade_cell_area]
lassign [grade_area_change $grade_masters_tree $grade_masters_setup] grade_upsized grade_buffers grade_unbuffered
lassign [grade_area_change $grade_masters_setup [grade_masters]] grade_resized_back grade_added_back grade_removed_back
set grade_recovered [expr {-$grade_resized_back}]
set handle [open $report_dir/cts_sizing_offset.txt w]
puts $handle [format "cells kept out of the recovery (pattern output cones, cells on port nets): %d" [llength $grade_kept]]
puts $handle [format "cells changed by the recovery: %d, of which %d given their former cell back (output slew over %.0f ps)" \
  $grade_changed $grade_reverted $grade_slew_limit]
puts $handle ""
puts $handle [format "standard cells and taps after the tree:     %9.2f um2" $grade_area_tree]
puts $handle [format "after the setup repairs:                    %9.2f um2 (%+.2f)" \
  $grade_area_setup [expr {$grade_area_setup - $grade_area_tree}]]
puts $handle [format "  cells resized (upsizing, Vt swaps):       %+9.2f um2" $grade_upsized]
puts $handle [format "  buffers added:                            %+9.2f um2" $grade_buffers]
puts $handle [format "  cells removed:                            %+9.2f um2" [expr {-$grade_unbuffered}]]
puts $handle [format "after recovery and the Vt-only repair:      %9.2f um2 (%+.2f against the tree)" \
  $grade_area_offset [expr {$grade_area_offset - $grade_area_tree}]]
puts $handle [format "  recovered by downsizing:                  %+9.2f um2" [expr {-$grade_recovered}]]
puts $handle [format "  cells added, removed:                     %+9.2f, %+9.2f um2" $grade_added_back [expr {-$grade_removed_back}]]
puts $handle ""
puts $handle [format "upsizing %s: %.2f um2 upsized, %.2f um2 recovered" \
  [expr {$grade_recovered >= $grade_upsized ? "offset" : "NOT offset"}] $grade_upsized $grade_recovered]
puts $handle [format "setup repairs as a whole (with buffers) %s: %+.2f um2 against the tree" \
  [expr {$grade_area_offset <= $grade_area_tree ? "offset" : "NOT offset"}] [expr {$grade_area_offset - $grade_area_tree}]]
close $handle
