foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]

set pixels 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set pixels $::env(IMAGE_WIDTH)
}
save_image -resolution [expr {$width_um / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
