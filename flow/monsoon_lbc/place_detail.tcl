source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
set_thread_count $threads

load_stage 3_place_global slow
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $slvt_cells]

# scan chains
# Chains follow the global placement in stripes of 16 rows.
stitch_scan_chains 8 DLLx1_ASAP7_75t_L BUFx4_ASAP7_75t_L 4.32 $out_dir/scan_chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

check_macros 14.0
check_supplies {VDD VSS}
check_constraints $report_dir/place_constraints.txt

# reports at the slow corner
estimate_parasitics -placement
report_clock_slacks $report_dir/place_slack.txt
report_worst_paths core_clk 20 $report_dir/place_core_clk_paths.txt
report_checks -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_core_clk_detail.txt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts [$master getType]
}
set handle [open $report_dir/place_area.txt w]
puts $handle [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $handle [format "die %.2f x %.2f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $handle [format "standard cells and taps %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $handle [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {type number} $counts {
  puts $handle [format "%-16s %d" $type $number]
}
close $handle

write_stage 3_place
save_layout_image $report_dir/place.png
