source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners 4_cts
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

keep_capture_paths

# global route
# M2 carries the rails and most pin escapes, and M5 and M6 the straps, so the
# lower layers keep the larger reserve.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route_congestion.rpt -verbose
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/* false} \
  $report_dir/route_congestion.png

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corner_slacks $report_dir/route_global_slack.txt
# Each move here reroutes its nets, so only the worst path is worked on and
# the tree stage's setup margin is expected to have done the rest.
repair_design_with_test_ports
repair_timing -setup -repair_tns 0 -max_utilization 75
repair_hold_with_shift 10
global_route -start_incremental
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corner_slacks $report_dir/route_repaired_slack.txt

# Detailed routing starts only from a global route without overflow and with
# setup close to met at SS. The forwarded clock is left out, because with two
# corners loaded its source latency mixes them, so it is judged at sign-off
# with one corner.
set setup_floor -30.0
foreach clock [get_clocks *] {
  if {[get_name $clock] eq "tx_fclk_out"} continue
  lassign [slack_summary [get_name $clock] slow max] worst total failing
  if {$worst ne "" && $worst < $setup_floor} {
    error "[get_name $clock] setup at global route is [format %.1f $worst] ps, below $setup_floor ps"
  }
}

# detailed route
detailed_route -save_guide_updates \
  -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# antennas
# The kit has no antenna rules and no diode cell, so the routed wires are
# only checked, to confirm that nothing needs a repair.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
if {$antenna_nets ne "" && $antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules and the kit has no diode"
}

# fill
place_fill

# reports
set handle [open $report_dir/route_drc_count.txt w]
puts $handle "detailed route violations $violations"
close $handle
report_cell_area $report_dir/route_area.txt
save_layout_image $report_dir/route.png

# A database with more violations than make allowed (none unless
# ROUTE_VIOLATIONS is given) is kept under another name, so that make does
# not take it for a finished stage.
set allowed $::env(FLOW_ROUTE_VIOLATIONS)
if {$violations > $allowed} {
  write_db $out_dir/5_route_violations.odb
  error "$violations routing violations remain, listed in $report_dir/route_drc.rpt"
}
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain and were allowed, listed in $report_dir/route_drc.rpt"
}
write_stage 5_route
