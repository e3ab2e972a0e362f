source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl

read_db $::env(PICTURE_DB)

if {[info commands save_image] eq "" || ![ord::openroad_gui_compiled]} {
  error "openroad has no GUI, so the picture cannot be drawn"
}
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
