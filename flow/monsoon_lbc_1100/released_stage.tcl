# Runs one of release 1.x's flow scripts for the speed grade.
# Release 1.x's scripts stay as released. The grade runs them with its setup
# in place of release 1.x's, and with its own grid, synthesis target and
# clock-tree additions where the script names release 1.x's: the capture
# cells go to their pins before the tree is built, and setup is repaired by
# Vt first (capture_cells.tcl, cts_grade.tcl). Each replaced text must stand exactly once in
# the script, so a changed released script stops the stage instead of
# running half changed. GRADE_STAGE_SCRIPT names the released script.
if {![info exists ::env(GRADE_STAGE_SCRIPT)]} {
  error "GRADE_STAGE_SCRIPT is not set"
}
set grade_stage_script $::env(GRADE_STAGE_SCRIPT)
set grade_handle [open $grade_stage_script]
set grade_text [read $grade_handle]
close $grade_handle

set grade_map [list "source flow/monsoon_lbc/setup.tcl" "source flow/monsoon_lbc_1100/setup.tcl"]
switch -- $grade_stage_script {
  flow/synth.tcl {
    lappend grade_map "-D 1000" {-D $synth_period}
  }
  flow/monsoon_lbc/floorplan.tcl {
    lappend grade_map "source flow/monsoon_lbc/pdn.tcl" "source flow/monsoon_lbc_1100/pdn.tcl"
  }
  flow/monsoon_lbc/cts.tcl {
    lappend grade_map "\n# clock wrapper cells\n" \
      "\nsource flow/monsoon_lbc_1100/capture_cells.tcl\nputs \"cts: \[llength \[place_capture_cells\]\] capture cells moved to their pins\"\n\n# clock wrapper cells\n"
    lappend grade_map "\nrepair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 75\n" \
      "\nsource flow/monsoon_lbc_1100/cts_grade.tcl\n"
  }
}
foreach {from to} $grade_map {
  set rest [string map [list $from ""] $grade_text]
  set count [expr {([string length $grade_text] - [string length $rest]) / [string length $from]}]
  if {$count != 1} {
    error "$grade_stage_script: '$from' stands $count times, not once"
  }
}
set grade_text [string map $grade_map $grade_text]
unset grade_handle grade_map
eval $grade_text
