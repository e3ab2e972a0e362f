source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/checks.tcl
set_thread_count $threads

load_stage 4_cts slow
error "the routing stage is not written yet, so there is no database after 4_cts"
