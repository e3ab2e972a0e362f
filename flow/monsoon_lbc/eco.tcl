source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/checks.tcl
set_thread_count $threads

load_stage 5_route slow
error "the ECO stage is not written yet, so there is no database after 5_route"
