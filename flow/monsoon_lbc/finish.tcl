source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads

set ::clock_tree_built 1
load_corners 5_eco
set_routing_layers -signal $signal_layers -clock $clock_layers

check_placement -verbose
check_supplies {VDD VSS}

# views
# Extraction drops the router's patches, so everything is written before it.
write_stage 6_final
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v
write_def $out_dir/6_final.def

# KLayout finds the LEF files of its technology from the DEF's folder, and a
# GDS streamed with paths that miss loses its vias with only a warning, so
# the technology copy for the merge names them in full.
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
set first [string first <lef-files> $technology]
set last [expr {[string last </lef-files> $technology] + [string length </lef-files>] - 1}]
set handle [open $out_dir/6_final.lyt w]
puts -nonewline $handle [string replace $technology $first $last $lefs]
close $handle

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, so that fast-corner hold is not computed from slow-corner parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef -corner slow $out_dir/6_final.spef
read_spef -corner fast $out_dir/6_final.spef

# reports
report_corner_slacks $report_dir/final_slack.txt
report_clock_tree $report_dir/final_clock_latency.txt
report_cell_area $report_dir/final_area.txt
report_worst_paths core_clk 20 $report_dir/final_core_clk_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
  -fields {slew cap} -digits 1 > $report_dir/final_hold_paths.txt
