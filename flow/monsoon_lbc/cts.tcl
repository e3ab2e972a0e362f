source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/checks.tcl
set_thread_count $threads

load_stage 3_place slow
error "the clock tree stage is not written yet, so there is no database after 3_place"
