source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
set_thread_count $threads

load_stage 2_floorplan slow
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use $slvt_cells]

# port buffers
# buffer_ports skips inputs under case analysis, so the two test inputs get
# their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_port_buffer
}

set density 0.62
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement

check_macros 14.0
check_supplies {VDD VSS} -floorplanning
check_constraints
check_exceptions

write_stage 3_place_global
