# Global route of the placed database, with the route stage's layer
# adjustments, for the trial's congestion figures and map. Nothing is saved
# but the reports.
source flow/monsoon_lbc_1100/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
set_thread_count $threads

read_db $out_dir/3_place.odb
read_timing slow
read_constraints $sdc(func)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -congestion_report_file $report_dir/trial_congestion.rpt -verbose
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/* false} \
  $report_dir/trial_congestion.png
