###############################################################################
# layout_picture.tcl  Routed layout picture of a database
###############################################################################
#
# openroad -gui -exit -no_splash -no_init scripts/layout_picture.tcl, with
#   PICTURE_DB     database (.odb)
#   PICTURE_IMAGE  picture to write (.png)
#   PICTURE_WIDTH  width in pixels (1000)
# and QT_QPA_PLATFORM=offscreen where no display exists.

read_db $::env(PICTURE_DB)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]

# Signal and clock wiring over the cells and banks, without the supply
# straps, which would cover the whole die.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $width $::env(PICTURE_IMAGE)
