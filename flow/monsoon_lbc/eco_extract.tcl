source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
set_thread_count $threads

# Extraction drops the router's patches, so this session only writes the
# parasitics and the ECO reads the routed database afresh.
read_db $out_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_route.spef.tmp
file rename -force $out_dir/5_route.spef.tmp $out_dir/5_route.spef
